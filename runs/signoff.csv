name,figure,value
raster_partition,bench_busy_tile_triangles_per_cycle,0.334
raster_partition,bench_cycles,2911
raster_partition,bench_diagonal_fragments_per_cycle,41.87
raster_partition,bench_empty_triangles_per_cycle,0.333
raster_partition,bench_fragments_per_cycle,47.49
raster_partition,bench_mesh_fragments_per_cycle,9.34
raster_partition,bench_one_tile_triangles_per_cycle,0.333
raster_partition,bench_resolve_cycles,384
raster_partition,bench_triangles_per_cycle,0.333
raster_partition,cell_area_um2,6153.88
raster_partition,core_area_um2,200670
raster_partition,die_area_um2,200670
raster_partition,excepted_endpoints,0
raster_partition,exceptions,2
raster_partition,hold_slack_ns,0.011259
raster_partition,period_ns,1
raster_partition,power_mw,274.964
raster_partition,setup_slack_ns,0.019672
raster_partition,synth_cells,17910
raster_partition,timed_endpoints,46848
raster_partition,wire_length_um,1.06691e+06
raster_partition-eco,bench_busy_tile_triangles_per_cycle,0.334
raster_partition-eco,bench_cycles,2911
raster_partition-eco,bench_diagonal_fragments_per_cycle,41.87
raster_partition-eco,bench_empty_triangles_per_cycle,0.333
raster_partition-eco,bench_fragments_per_cycle,47.49
raster_partition-eco,bench_mesh_fragments_per_cycle,9.34
raster_partition-eco,bench_one_tile_triangles_per_cycle,0.333
raster_partition-eco,bench_resolve_cycles,384
raster_partition-eco,bench_triangles_per_cycle,0.333
raster_partition-eco,cell_area_um2,6200.33
raster_partition-eco,core_area_um2,200670
raster_partition-eco,die_area_um2,200670
raster_partition-eco,excepted_endpoints,0
raster_partition-eco,exceptions,2
raster_partition-eco,hold_slack_ns,0.011181
raster_partition-eco,period_ns,1
raster_partition-eco,power_mw,456.254
raster_partition-eco,setup_slack_ns,0.04347
raster_partition-eco,synth_cells,17818
raster_partition-eco,timed_endpoints,46648
raster_partition-eco,wire_length_um,1.08001e+06
raster_tile,bench_busy_tile_triangles_per_cycle,0.334
raster_tile,bench_cycles,2911
raster_tile,bench_diagonal_fragments_per_cycle,41.87
raster_tile,bench_empty_triangles_per_cycle,0.333
raster_tile,bench_fragments_per_cycle,47.49
raster_tile,bench_mesh_fragments_per_cycle,9.34
raster_tile,bench_one_tile_triangles_per_cycle,0.333
raster_tile,bench_resolve_cycles,384
raster_tile,bench_triangles_per_cycle,0.333
raster_tile,cell_area_um2,6767.64
raster_tile,core_area_um2,10556.9
raster_tile,die_area_um2,10757.9
raster_tile,excepted_endpoints,0
raster_tile,exceptions,2
raster_tile,hold_slack_ns,0.011572
raster_tile,period_ns,1
raster_tile,power_mw,10.2607
raster_tile,setup_slack_ns,0.032322
raster_tile,synth_cells,37254
raster_tile,timed_endpoints,33594
raster_tile,wire_length_um,210198
