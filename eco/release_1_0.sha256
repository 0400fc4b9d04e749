85f2088034da0facafcaf2a76f7ed1c253454ce8ac5697573ad73e23b04bd01c  build/jec_tile/repair/repaired.def
f350f01ada825a6b67ff3600cd7a119e3602ec1fb507c43e2b4ad4c9da6f83db  build/jec_top/repair/repaired.def
