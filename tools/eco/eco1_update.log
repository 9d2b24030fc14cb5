Excerpt of the netlist update on a copy of release 1.3's final top database (ECO 1),
from build/eco/lmr_top/logs/edits.log of make eco1-edits

[INFO ECO-0020] Of 13593 inputs of registers, blocks and output ports 8 get another signal. 4 gates of the new netlist come, 0 signals are mended by a few gates, 4 inputs of gates move. The solver proved 1043 nets equal and gave up on 0.
[INFO ECO-0022] Registers, blocks and cells that pair by name: 0 come, 0 go, 4074 change their kind, 0 their name, 0 hold the inverse. Ports: 0 come, 0 go.
[INFO ECO-0023] Of 258351 cells 9132 go and 4088 come; 2 pins of cells that stay change nets; 8519 nets have other pins.
[WARNING GRT-1347] This repair removed the detailed wires of 13563 net(s) that it changed. Run detailed_route to wire them again.
eco: 6 new cells, 18 pins with a new driver, in build/eco/lmr_top/edits.tsv
