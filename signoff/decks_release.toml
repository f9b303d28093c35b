# The kit's extra DRC rules run on one core each and take over half an hour a deck on this die;
# the release bars leave them out above 10,000 cells, and so do the whole runs here.
[decks]
extra_rules = false
