a65664e4d362dafec827a22af4645ad33c212236a468ed1aa4812fde2ba3e225  build/release_1_3/jec_top/eco/eco.def
