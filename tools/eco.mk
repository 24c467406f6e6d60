# the logic of a metal-only change mapped onto the spare cells' kinds, from a Liberty file of those alone
# $(1): Liberty, $(2): module, $(3): mapped netlist, $(4): log name
map_spares = $(GATESYN) --top eco_patch --lib $(1) --threads 1 -o $(3) $(2) > $(RESULTS_DIR)/$(4).log 2>&1
