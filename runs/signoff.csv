name,figure,value
enc_tile,cell_area_um2,3585.34
enc_tile,core_area_um2,6114.85
enc_tile,die_area_um2,6194.75
enc_tile,excepted_endpoints,0
enc_tile,exceptions,2
enc_tile,hold_slack_ns,0.006551
enc_tile,period_ns,0.941
enc_tile,power_mw,9.0485
enc_tile,setup_slack_ns,0.011671
enc_tile,synth_cells,28075
enc_tile,timed_endpoints,7154
enc_tile,wire_length_um,107372
