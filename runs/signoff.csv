name,figure,value
sdi_port,bench_cycles,23727
sdi_port,bench_port_gbps,2.97
sdi_port,cell_area_um2,454081
sdi_port,core_area_um2,1.14521e+06
sdi_port,die_area_um2,1.1615e+06
sdi_port,excepted_endpoints,5252
sdi_port,exceptions,12
sdi_port,hold_slack_ns,0.051696
sdi_port,max_delays_ns,47.734
sdi_port,period_ns,6.734
sdi_port,power_mw,41.506
sdi_port,setup_slack_ns,0.099761
sdi_port,synth_cells,19863
sdi_port,timed_endpoints,17467
sdi_port,wire_length_um,1.94692e+06
