# Layout tool settings

# Pin the effort so that runs repeat
set_effort normal
