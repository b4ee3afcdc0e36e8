RS(544,514) FEC retimer: integration notes
==========================================

The block is delivered as one flat ASAP7 level, ``rsfec``, on an L-shaped outline. These
notes give what the chip floorplan needs from it today. The figures come from the run
place-3 (runs/README.rst); the outline is sized from the synthesized area and moves
when the netlist does.

Outline and pins
----------------

The die is a 290.52 x 270.00 um rectangle with its northeast quarter, from
(146.34, 136.08) um to the top right corner, cut out for the clock unit (route-2). Rows,
the grid and pins stay off the notch. The three clock unit pins lie on the notch's lower
edge but stop 0.1 um short of it, because the router counts the notch as an obstruction
and a pin that abuts it as a short; the clock unit's wires must reach 0.1 um into the L
to meet them.

==========================  ==========================  ======================  =======
Ports                       Edge                        Layer                   Count
==========================  ==========================  ======================  =======
``pma_rx_data``             west, full height           M4                      1,120
``pma_tx_data``             east, below the notch       M4 and M6, alternating  1,120
``clk_line``, ``sync_in``,  the notch's inner corner    M5                      3
``rst_line_n``
ring, strap and test ports  south                       M5                      122
==========================  ==========================  ======================  =======

PMA receive and transmit pins run in bit order from the south, each PMA lane in its own
stripe, so the abutting gearboxes see lane j's 280 bits together. The flow writes the
exact pin order, with each pin's edge, layer and position, to pin_order.tsv in its
build folder (``make floorplan``); it is generated from flow/pins.tcl and is not kept in
the repository.

Clocks
------

``clk_line`` enters at the notch's inner corner, where the divider and its clock gates
make clk_h and clk_q; every tree starts there. The PMA gearboxes must derive their
clk_q from ``sync_in`` by the rule of the specification (Clocks, Sync pulse), and their
data may change between 0 and 1.05 ns after that edge. No clock tree has been built
yet, so insertion delays are not known.

Power
-----

M1 and M2 carry the rails, M5 and M6 the straps, and M8 and M9 a mesh over the whole L.
The chip's bumps are expected as feed points on the M9 straps, 60 um apart. Signals use
M1 to M7 only.

Not yet available
-----------------

GDS, LEF, Liberty, SPEF and the final netlist come with routing, which has not been
done. The block is not signed off.
