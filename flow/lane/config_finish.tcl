# CORNERS
set fast_corner fast_1p32V_m40C

# CLOCK TREE
set clock_root_buffer sg13g2_buf_16
set clock_buffers {sg13g2_buf_8 sg13g2_buf_16}
set clock_leaf_buffer sg13g2_buf_8
set clock_cluster_size 8         ;# Liberty fanout limit
set clock_cluster_diameter 60.0
set clock_macro_diameter 100.0
set clock_buffer_distance 300.0
set clock_wire_layer Metal4
set clock_layers Metal4-Metal5
set setup_margin 0.1
set hold_margin 0.1

# ROUTING
set route_threads 5
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
