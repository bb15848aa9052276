# Sign-off configuration of the top level
include = "signoff/mta_top.limits.toml"
design = "designs/mta_top.json"
