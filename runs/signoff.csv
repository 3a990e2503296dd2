name,figure,value
coua_sdi,bench_cycles,24848
coua_sdi,bench_port_gbps,2.97
coua_sdi,cell_area_um2,475812
coua_sdi,core_area_um2,6.05028e+06
coua_sdi,die_area_um2,6.09838e+06
coua_sdi,excepted_endpoints,338
coua_sdi,exceptions,28
coua_sdi,hold_slack_ns,0.070075
coua_sdi,max_delays_ns,6.734
coua_sdi,period_ns,6.734
coua_sdi,power_mw,189.26
coua_sdi,setup_slack_ns,0.144555
coua_sdi,synth_cells,14437
coua_sdi,timed_endpoints,21972
coua_sdi,wire_length_um,1.58003e+06
coua_sdi_eco,bench_cycles,23727
coua_sdi_eco,bench_port_gbps,2.97
coua_sdi_eco,cell_area_um2,454440
coua_sdi_eco,core_area_um2,6.05028e+06
coua_sdi_eco,die_area_um2,6.09838e+06
coua_sdi_eco,excepted_endpoints,338
coua_sdi_eco,exceptions,26
coua_sdi_eco,hold_slack_ns,0.064325
coua_sdi_eco,max_delays_ns,6.734
coua_sdi_eco,period_ns,6.734
coua_sdi_eco,power_mw,188.264
coua_sdi_eco,setup_slack_ns,0.217625
coua_sdi_eco,synth_cells,13103
coua_sdi_eco,timed_endpoints,21493
coua_sdi_eco,wire_length_um,1.54266e+06
sdi_port,bench_cycles,24848
sdi_port,bench_port_gbps,2.97
sdi_port,cell_area_um2,465091
sdi_port,core_area_um2,1.14521e+06
sdi_port,die_area_um2,1.1615e+06
sdi_port,excepted_endpoints,5296
sdi_port,exceptions,12
sdi_port,hold_slack_ns,0.050984
sdi_port,max_delays_ns,47.734
sdi_port,period_ns,6.734
sdi_port,power_mw,42.8501
sdi_port,setup_slack_ns,0.082307
sdi_port,synth_cells,20282
sdi_port,timed_endpoints,17817
sdi_port,wire_length_um,2.00181e+06
sdi_port_eco,bench_cycles,23727
sdi_port_eco,bench_port_gbps,2.97
sdi_port_eco,cell_area_um2,466538
sdi_port_eco,core_area_um2,1.14521e+06
sdi_port_eco,die_area_um2,1.1615e+06
sdi_port_eco,excepted_endpoints,5384
sdi_port_eco,exceptions,12
sdi_port_eco,hold_slack_ns,0.045597
sdi_port_eco,max_delays_ns,47.734
sdi_port_eco,period_ns,6.734
sdi_port_eco,power_mw,42.8579
sdi_port_eco,setup_slack_ns,-0.083722
sdi_port_eco,synth_cells,20282
sdi_port_eco,timed_endpoints,17861
sdi_port_eco,wire_length_um,2.06058e+06
