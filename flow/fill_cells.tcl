# Fill cells ahead of the detailed route, so that the router sees their rails
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
