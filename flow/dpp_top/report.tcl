# Top report settings

# The top has no loop of its own; the pole loops are the tile's
set loops {}
