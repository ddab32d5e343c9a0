# Register arrays become one register per word before synthesis proper, named as the RTL
# names the word (tap[1], not a word of a wider tap[0]). The stock script lets memory_share
# merge neighbouring words of an unpacked array into one wide word under the first word's
# name, so the netlist's registers no longer match the RTL's by name.
# (Tcl's own proc hides Yosys's, so the passes are called through yosys)
yosys proc
yosys opt_clean
yosys memory -nowiden
