stand-in for build/fast/final/ufd_engine_fast.v
