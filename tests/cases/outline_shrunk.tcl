# the frozen outline shrunk by a tenth on each side, which the netlist fills to about 61%
set floorplan(die) {178.556 120.528}
set floorplan(core) {1.08 1.08 177.476 119.448}
