7890fa7e49f3a8ddfeba4ab09a5fdb820a8e0d67544cfdbe735028deb937b038  build/spare/jec_tile/spare/spare.def
e0193113368340436caa2eb8c29ad0defccc9808d3f9228506f375d5a680e93c  build/spare/jec_top/spare/spare.def
