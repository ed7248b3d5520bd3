layout a
