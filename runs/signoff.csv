name,figure,value
maia_mmb,bench_hit_cycles_per_line,4
maia_mmb,bench_link_rx_gbps,102.4
maia_mmb,bench_link_tx_gbps,102.4
maia_mmb,cell_area_um2,19437
maia_mmb,core_area_um2,44997.8
maia_mmb,die_area_um2,46875.3
maia_mmb,excepted_endpoints,1944
maia_mmb,exceptions,14
maia_mmb,hold_slack_ns,0.00401
maia_mmb,max_delays_ns,1
maia_mmb,period_ns,1.25
maia_mmb,power_mw,101.03
maia_mmb,setup_slack_ns,0.006416
maia_mmb,synth_cells,108187
maia_mmb,timed_endpoints,98804
maia_mmb,wire_length_um,904115
maia_mmb_axi_ready,bench_hit_cycles_per_line,4
maia_mmb_axi_ready,bench_link_rx_gbps,102.4
maia_mmb_axi_ready,bench_link_tx_gbps,102.4
maia_mmb_axi_ready,cell_area_um2,19347.1
maia_mmb_axi_ready,core_area_um2,44997.8
maia_mmb_axi_ready,die_area_um2,46875.3
maia_mmb_axi_ready,excepted_endpoints,1840
maia_mmb_axi_ready,exceptions,14
maia_mmb_axi_ready,hold_slack_ns,0.003968
maia_mmb_axi_ready,max_delays_ns,1
maia_mmb_axi_ready,period_ns,1.25
maia_mmb_axi_ready,power_mw,100.964
maia_mmb_axi_ready,setup_slack_ns,0.013204
maia_mmb_axi_ready,synth_cells,108037
maia_mmb_axi_ready,timed_endpoints,98548
maia_mmb_axi_ready,wire_length_um,907646
