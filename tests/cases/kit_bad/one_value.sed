# one_value.sed : leaves M4's capacitance at the installed value
s/^\(set_layer_rc -layer M4 .*-capacitance \)[^ ]*/\11.89434E-01/
