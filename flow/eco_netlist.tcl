# Netlist of a layout database (ECO_DB in, ECO_NETLIST out). Of release 1.0's routed
# database, so that the ECO's cone step reuses a gate of the layout only where its output
# still carries the function that the synthesized netlist gives it: timing repair keeps
# instance names but can move loads between a gate and an inverter pair that it adds
# (scripts/eco_cones.py). Of the ECO's final database, for check-next-state.
read_db $::env(ECO_DB)
write_verilog $::env(ECO_NETLIST)
