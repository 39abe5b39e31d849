stand-in for build/dense/final/ufd_engine_dense.def
