stand-in for build/spare/final/ufd_engine_spare.v
