# read only with the partitions' netlists in place of their views, for flat
# timing across the hierarchy: the crossings inside each partition take the
# exceptions of the partition's own constraints

# lane FIFO paths
# in shift the scan enable selects SI, so nothing that a lane FIFO's rqk
# registers send to clk_core registers over their D inputs is used
foreach channel {0 1 2 3 4 5 6 7} {
  set partition u_ch$channel
  set_false_path -hold -from [get_cells "$partition/u_rd_lane*.entry* $partition/u_rd_lane*.write_pointer*"] \
    -to [get_pins "$partition/u_rsp_out.beat_*/D $partition/u_rd_lane*.g_sync*.u_sync.stage1*/D"]
}
