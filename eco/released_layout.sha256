90f019dbee7404bc1ff8fa81b4c151e83d2fcf48d94478d42298a50643b12257  6_final.def of layout full-7, release 1.0
