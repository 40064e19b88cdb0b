# Layer RC with the M3 capacitance 40% high

set_layer_rc -layer M3 -resistance 0.0363251 -capacitance 0.215537
