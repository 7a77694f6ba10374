# Limits of ECO 3: the same as the block's
include = "signoff/fsync.limits.toml"
