# netlist simulation with the kit's cell models, their specify blocks off so
# that every cell switches at once
SIM_NETLIST = $(SIM) --timescale 1ns/1ps -nospecify
