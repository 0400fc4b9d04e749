7ec21dc0daa6b2a9720b57af4725521cee2fbe423878a5ace2cd2e54a26fe05c  build/eco/jec_tile/eco/eco.def
f350f01ada825a6b67ff3600cd7a119e3602ec1fb507c43e2b4ad4c9da6f83db  build/eco/jec_top/jec_top.def
