stand-in for build/eco/ufd_engine_eco.def
