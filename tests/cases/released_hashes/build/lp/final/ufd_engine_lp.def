stand-in for build/lp/final/ufd_engine_lp.def
