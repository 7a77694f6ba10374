# Limits of ECO 2: the same as the block's
include = "signoff/fsync.limits.toml"
