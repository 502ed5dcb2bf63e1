# ============================================================================
# equiv_boxed.mk : eqcheck of a level whose blocks are black boxes
# ============================================================================

# The top instantiates hardened panels. gatesyn writes the reference with
# each of them as a black box, as its synthesis of the top did, so that the
# stage hints of that synthesis apply; eqcheck then compares the boxes at
# their pins. The registers of the two designs are related from a reset
# held on every reset input, and an x that the reference gives (reads past
# the end of an array, which gatesyn reports in out/ref_findings.txt) lets
# the netlist take any value.
# run_eqcheck_boxed: level, odb, stages, sources, boxes, clocks, resets as
#                    NAME=VALUE, scan outputs, folder
EQCHECK_BOXED_THREADS ?= 4
EQCHECK_BOXED_WALL    ?= 2400
yaml_map = {$(subst =,: ,$(subst $(space),$(comma)$(space),$(strip $(1))))}

define run_eqcheck_boxed
	@rm -rf $(9) && mkdir -p $(9)/in $(9)/out
	@printf '%s\n' 'read_db $(abspath $(2))' \
	  'foreach port [[ord::get_db_block] getBTerms] {' \
	  '  if { [lsearch -exact {$(8)} [regsub {\[[0-9]+\]$$} [$$port getName] {}]] >= 0 } { odb::dbBTerm_destroy $$port }' \
	  '}' 'write_verilog in/net.v' > $(9)/write_netlist.tcl
	cd $$(realpath $(9)) && timeout 600 $(OPENROAD_EXE) -no_init -exit write_netlist.tcl > out/write_netlist.log 2>&1 \
	  || { tail -20 out/write_netlist.log; exit 1; }
	cd $$(realpath $(9)) && timeout 900 $(SYNTH_EXE) ref --top $(1) $(addprefix --lib ,$(SLOW_LIBS)) \
	  $(addprefix --blackbox ,$(5)) $(addprefix --remove-port ,$(8)) --ignore-assertions --threads $(EQCHECK_BOXED_THREADS) \
	  --findings out/ref_findings.txt -o in/ref.v $(abspath $(4)) > out/ref.log 2>&1 \
	  || { tail -20 out/ref.log; exit 1; }
	cp -r $(3) $(9)/in/stages
	sed -e 's|@TOP@|$(1)|' -e 's|@LIBS@|$(call yaml_list,$(SLOW_LIBS))|' -e 's|@CLOCKS@|$(call yaml_list,$(6))|' \
	  -e 's|@RESETS@|$(call yaml_map,$(7))|' -e 's|@THREADS@|$(EQCHECK_BOXED_THREADS)|' -e 's|@WALL@|$(EQCHECK_BOXED_WALL)|' \
	  tools/eqcheck_boxed_job.yaml > $(9)/job.yaml
	cd $$(realpath $(9)) && timeout $$(( $(EQCHECK_BOXED_WALL) + 300 )) $(EQCHECK_EXE) --config job.yaml > out/run.log 2>&1 \
	  || { echo "equivalence of $(1) not proved (exit $$?)"; grep -a 'Verdict' out/run.log || tail -20 out/run.log; exit 1; }
	@grep -a 'Verdict: EQUIVALENT' $(9)/out/run.log | sed 's/.*Verdict/Verdict/' | tee $(9)/proof.txt
endef

# Names the rest of the project uses for the equivalence step
EQUIV_BOXED_FILES := tools/equiv_boxed.mk tools/eqcheck_boxed_job.yaml
run_equiv_boxed    = $(call run_eqcheck_boxed,$(1),$(2),$(3),$(4),$(5),$(6),$(7),$(8),$(9))
