# Every rule of the kit: the extra rules and the density rules, for a run of the decks alone
# (signoff run ... -D decks=full --only drc)
# Two parts of the extra rules, one core each, took about two hours on the six-lane layouts and ran
# past the 180 minutes that patience 3 allowed on the eight-lane one; patience 6 allows twice that.
patience = 6
[decks]
extra_rules = true
density = true
