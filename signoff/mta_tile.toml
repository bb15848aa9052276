# Sign-off configuration of the hardened tile
include = "signoff/mta_tile.limits.toml"
design = "designs/mta_tile.json"
