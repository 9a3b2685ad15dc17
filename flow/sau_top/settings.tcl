# Top session settings once the design is loaded

source flow/asap7_settings.tcl
set_thread_count 8

# Power mesh layers
# The platform leaves M8 and M9 without resistance, which stops the grid's drop analysis (PSM-0021).
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-1
