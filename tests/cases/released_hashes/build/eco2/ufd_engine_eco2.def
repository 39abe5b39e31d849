stand-in for build/eco2/ufd_engine_eco2.def
