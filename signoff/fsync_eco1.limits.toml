# Limits of ECO 1: the same as the block's
include = "signoff/fsync.limits.toml"
