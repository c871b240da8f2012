include = ["signoff/obmc.limits.toml", "signoff/obmc.common.toml"]

[files]
odb = "build/obmc/final.odb"
gds = "build/obmc/final.gds"
