tests/mbist_netlist/mbist_netlist_tb.sv
