# Repair settings of the place-and-route tool

# Run the longer repair, and keep closing the ends within reach while the worst one still misses
set_opt_config -effort high -close_reachable 1 -spend_slack 1
