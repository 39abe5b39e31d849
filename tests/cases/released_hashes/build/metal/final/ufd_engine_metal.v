stand-in for build/metal/final/ufd_engine_metal.v
