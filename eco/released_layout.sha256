de8700d35511728a70e69f746754a83c3f417046e668f8ba1b053919ea057eb9  6_final.def of layout full-10, release 1.0
