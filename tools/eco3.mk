# ECO 3 COMPARE POINTS
# The release 1.2 synthesis reference against ECO 3's patched netlist, in the
# same sweep. The points name the cones that the metal fix must change.
ECO3_COMPARE = $(ECO3_DIR)/compare
$(ECO3_DIR)/points.txt: $(ECO2_DIR)/1_synth.v $(ECO3_DIR)/1_synth.v eco/cut_new_registers.py tools/eqcheck_points.py
	rm -rf $(ECO3_COMPARE) && mkdir -p $(ECO3_COMPARE)/in
	$(PYTHON) eco/cut_new_registers.py $(ECO2_DIR)/1_synth.v $(ECO3_DIR)/1_synth.v \
	  --release-out $(ECO3_COMPARE)/in/release.v --patched-out $(ECO3_COMPARE)/in/patched.v \
	  --list $(ECO3_DIR)/new_registers.txt
	{ echo "input_paths: ['in/release.v', 'in/patched.v']"; \
	  echo "verilog_design1_top: '$(DESIGN_NAME)'"; \
	  echo "verilog_design2_top: '$(DESIGN_NAME)'"; \
	  echo "liberty_files: [$(subst '$(space)','$(comma)$(space)',$(EQUIV_LIBS))]"; \
	  echo "registers: paired"; \
	  echo "clock: [$(subst $(space),$(comma)$(space),$(EQUIV_CLOCKS))]"; \
	  echo "control_rule: off"; \
	  echo "search: points"; \
	  echo "max_reported_differences: 1000"; \
	  echo "threads: $(NUM_CORES)"; \
	  echo "budget_wall_s: 1800"; \
	  echo "report_json: 'report.json'"; \
	} > $(ECO3_COMPARE)/job.yaml
	cd $$(realpath $(ECO3_COMPARE)) && { $(EQUIV_EXE) --config job.yaml > eqcheck.log 2>&1; tail -3 eqcheck.log; }
	$(PYTHON) tools/eqcheck_points.py $(ECO3_COMPARE)/report.json > $@.new && mv $@.new $@
