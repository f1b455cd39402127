# fitted at ss to the kit's max-rule extraction of the routed ECO layout (Estimated and extracted wires,
# Layer values), in kohm and pF per um of wire
set_layer_rc -layer met1 -resistance 1.669e-03 -capacitance 1.846e-04
set_layer_rc -layer met2 -resistance 1.668e-03 -capacitance 1.692e-04
set_layer_rc -layer met3 -resistance 2.309e-04 -capacitance 1.909e-04
set_layer_rc -layer met4 -resistance 2.304e-04 -capacitance 1.925e-04

# li1 and met5 carry no routing here, so their resistance is the rules' own and their capacitance the platform's
set_layer_rc -layer li1 -resistance 9.098e-02 -capacitance 1.499e-04
set_layer_rc -layer met5 -resistance 2.416e-05 -capacitance 1.541e-04

# via resistance per cut, as sign-off sets it
set_layer_rc -via mcon -resistance 9.3e-03
set_layer_rc -via via -resistance 4.5e-03
set_layer_rc -via via2 -resistance 3.41e-03
set_layer_rc -via via3 -resistance 3.41e-03
set_layer_rc -via via4 -resistance 0.38e-03

# per um of Steiner length, the slope of the extracted values against it with the pin stacks fitted apart
set_wire_rc -signal -resistance 0.916e-03 -capacitance 1.955e-04
set_wire_rc -clock -resistance 0.595e-03 -capacitance 1.999e-04
