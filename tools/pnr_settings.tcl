# Repair settings of the place-and-route tool

# Run the longer repair, and keep closing the ends within reach while the worst one still misses
set_opt_config -effort high -close_reachable 1 -spend_slack 1

# Keep a buffer on every port, since sign-off wants one between each port and its logic
set_opt_config -keep_port_buffers 1
