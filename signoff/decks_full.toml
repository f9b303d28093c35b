# Every rule of the kit: the extra rules and the density rules, for a run of the decks alone
# (signoff run ... -D decks=full --only drc)
[decks]
extra_rules = true
density = true
