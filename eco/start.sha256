082dda3bfe19bfd16df6da2fe6e2bbfc3703260d409a2c1d044c993141e81e11  build/sxu_slice/final.def
a501ad56c2588f2c69286f2182912235d2b179b6776791ea9b1aa771dd0484d8  build/sxu_top/final.def
