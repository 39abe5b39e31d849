stand-in for build/final/ufd_engine.def
