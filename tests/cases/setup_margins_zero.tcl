# setup margins of nothing, less than the drift that the placement and clock-tree stages show
set place_setup_margin 0
set cts_setup_margin 0
set grt_setup_margin 0
