06d7aa9892aff0c2f7072ccd445d9c14bfbc704307d9c90dcbddbddac3498489  6_final.def of layout full-8, release 1.0
