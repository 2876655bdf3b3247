# ARITHMETIC CONES
# The cones from the source registers of multipliers and other wide arithmetic to the D pins
# of their result registers, with the RTL as gold and the final netlist on the kit's cell
# models. Registers pair by name, and their own next states are left to the whole comparison,
# so these proofs close the cones that it leaves to random simulation. Like the other
# equivalence targets, they take the netlist as it stands and never start a layout run.
PRODUCTS_DIR     ?= $(EQUIV_DIR)/products
PRODUCTS_THREADS ?= 4
PRODUCTS_TIMEOUT ?= 900
CELL_MODEL_DIR   ?= $(PLATFORM_DIR)/verilog/stdcell

# Requantization products, one proof a column
REQUANT_COLUMNS   ?= 0 1 2 3 4 5 6 7 8 9 10 11
REQUANT_SCOPES    ?= $(foreach column,$(REQUANT_COLUMNS),u_classifier.g_column[$(column)].u_requant)
REQUANT_REGISTERS ?= product_low product_high

# Cell array products, one proof a row of twelve cells
PE_ROWS      ?= 0 1 2 3 4 5 6 7
PE_SCOPES    ?= $(foreach row,$(PE_ROWS),u_classifier.u_pe_array.g_row[$(row)].g_column[*].u_pe)
PE_REGISTERS ?= product

# Pre-trigger squares and thresholds, event control and layer sequencer, one proof an instance.
# The window energies stay out, because the RTL's two-dimensional history array comes in as
# one memory whose words cannot be paired by name with the netlist's flops.
OTHER_SCOPES    ?= u_trace.u_pretrigger u_trace.u_event_control u_classifier.u_layer_sequencer
OTHER_REGISTERS ?= high_square[*] middle_square[*] low_square[*] pair_energy[*] exceed pre_quotient \
                   pre_remainder input_words output_words weight_end

# Bad input for equivalence-products-fails: the gates before these two D pins swap their first inputs
PRODUCTS_SWAP ?= u_classifier.g_column[5].u_requant.product_high[9] u_classifier.g_column[5].u_requant.product_high[14]

# products_check(scopes, registers): the names carry brackets and stars, so each is quoted
quoted         = $(foreach name,$(1),'$(name)')
products_check = python3 scripts/prove_products.py --top $(DESIGN_NAME) --netlist $(EQUIV_NETLIST) \
  --rtl $(RTL_FILES) --libs $(LIB_FILES) $(MACRO_LIB_FILES) --models $(CELL_MODEL_DIR) \
  --scopes $(call quoted,$(1)) --registers $(call quoted,$(2)) --constants $(EQUIV_CONSTANTS) \
  --threads $(PRODUCTS_THREADS) --timeout $(PRODUCTS_TIMEOUT)

equivalence-products:
	@$(call products_check,$(REQUANT_SCOPES),$(REQUANT_REGISTERS)) --work $(PRODUCTS_DIR)/requant

equivalence-pe-products:
	@$(call products_check,$(PE_SCOPES),$(PE_REGISTERS)) --work $(PRODUCTS_DIR)/pe

equivalence-other-products:
	@$(call products_check,$(OTHER_SCOPES),$(OTHER_REGISTERS)) --work $(PRODUCTS_DIR)/other

equivalence-products-fails:
	@scripts/expect_failure.sh "products: .*not equivalent" \
	  $(call products_check,$(REQUANT_SCOPES),$(REQUANT_REGISTERS)) --work $(PRODUCTS_DIR)/swapped \
	  --swap $(call quoted,$(PRODUCTS_SWAP))

# POINTS LEFT TO RANDOM SIMULATION
# The sign-off's RTL comparison lists in points.txt what it did not prove. A point counts as
# covered only where a proof above claims it and its results give that bit as equivalent on
# the same netlist, so these proofs must have run on EQUIV_NETLIST first.
RANDOM_POINTS   ?= $(SIGNOFF_OUT)/all/rtl/points.txt
REQUANT_RESULTS ?= $(PRODUCTS_DIR)/requant
PE_RESULTS      ?= $(PRODUCTS_DIR)/pe
OTHER_RESULTS   ?= $(PRODUCTS_DIR)/other
WINDOW_ENERGIES ?= u_trace.u_pretrigger.energy[*]
WINDOW_REASON   ?= the window energies read the history array, which comes in as one memory whose words do not pair by name with the flops

random_points = python3 scripts/random_points.py --points $(1) --netlist $(EQUIV_NETLIST) \
  --proof equivalence-products $(REQUANT_RESULTS) '$(REQUANT_SCOPES)' '$(REQUANT_REGISTERS)' \
  --proof equivalence-pe-products $(PE_RESULTS) '$(PE_SCOPES)' '$(PE_REGISTERS)' \
  --proof equivalence-other-products $(OTHER_RESULTS) '$(OTHER_SCOPES)' '$(OTHER_REGISTERS)' \
  --left '$(WINDOW_ENERGIES)' '$(WINDOW_REASON)'

random-points:
	@$(call random_points,$(RANDOM_POINTS))

# Bad inputs: a line of another form, and a claimed bit past the end of its register that no
# proof has a result for. The second needs the proofs' results, as random-points does.
random-points-fails:
	@scripts/expect_failure.sh "random points: .*line 3 does not parse" $(call random_points,tests/cases/points_unparsed.txt)
	@scripts/expect_failure.sh "random points: .*product_high\[28\], no result" \
	  $(call random_points,tests/cases/points_unproved.txt)

.PHONY: equivalence-products equivalence-pe-products equivalence-other-products equivalence-products-fails \
        random-points random-points-fails
