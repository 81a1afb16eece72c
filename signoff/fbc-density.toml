include = "signoff/fbc.toml"

# The density rules on the signed layout with its metal fill. The extra rules stay in fbc.toml,
# which runs them on the same GDS.
[decks]
density = true
extra_rules = false
