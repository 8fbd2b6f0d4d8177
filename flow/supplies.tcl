# Cells that placement and repair add join VDD and VSS only here.
global_connect
