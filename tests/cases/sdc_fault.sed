# The sample bus delays lose their reference pin, as if the helper's
# reference had been resolved to the ideal clock edge.
/\[get_ports smp_\*\]$/s/ -reference_pin \[get_pins {[^}]*}\]//
