beddda2c8d816843224806260bad1b7832a66d34544f9ccf6618ed1db46dc24f  6_final.def of layout full-9, release 1.0
