# Base outline: the netlist frozen here is the one the reduced outline implements
