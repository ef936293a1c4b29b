# EQUIVALENCE
# eqcheck refuses a path through a symbolic link and inputs inside its working folder, so
# each check runs in the real build folder and reads its inputs from in/ below it.
EQUIV_ROOT    = $(shell realpath -m $(BUILD))
EQUIV_THREADS = 4
EQUIV_WALL_S  = 3600
EQUIV_JOB     = tools/equiv_job.yaml

.PHONY: equiv equiv-part equiv-top equiv-synth equiv-part-synth equiv-top-synth equiv-bad

equiv_comma := ,
equiv_space := $(subst x,,x x)
equiv_yaml_list = $(subst $(equiv_space),$(equiv_comma)$(equiv_space),$(strip $(patsubst %,'%',$(1))))

# The scan outputs are tied low in the source and driven by the chains after placement, so
# the port leaves both sides of a placed check. perl removes it from the netlist's port list
# and turns its declaration into a wire.
EQUIV_DROP_SCAN_OUT = perl -0777 -pe 's/^(module [^;]*?)(,\s*scan_out\b(?=\s*\))|\bscan_out\s*,\s*)/$$1/m; \
  s/^(\s*)output (\[\d+:0\] )?scan_out;/$$1wire $$2scan_out;/m'

# One changed gate for the check that must fail.
EQUIV_BREAK_GATE = sed '0,/^ AND2x2_ASAP7_75t_R /s// OR2x2_ASAP7_75t_R /'

# $(1): level, $(2): run folder, $(3): netlist, $(4): libraries of the netlist,
# $(5): options of the reference, $(6): command that copies the netlist from stdin,
# $(7): lines added to the job, $(8): the exit code that passes. An x of the source may take
# any value only where the reference's findings name one.
define equiv_check
	rm -rf $(2)
	mkdir -p $(2)/in
	$(GATESYN) ref --top $(1) $(addprefix --lib ,$(SYNTH_LIBS) $(MACRO_LIBS)) $(5) --threads $(EQUIV_THREADS) \
	  --findings $(2)/in/findings.txt -o $(2)/in/ref.v $(RTL_FILES) > $(2)/ref.log 2>&1 \
	  || { tail -20 $(2)/ref.log; exit 1; }
	< $(3) $(6) > $(2)/in/net.v
	cp -r $(BUILD)/$(1)/synth/stages $(2)/in/stages

	golden_x=free; \
	if grep -qE '^(x|undriven|full_case|parallel_case) ' $(2)/in/findings.txt; then golden_x=dont_care; fi; \
	sed -e "s|@TOP@|$(1)|" -e "s|@LIBERTY@|$(call equiv_yaml_list,$(4) $(MACRO_LIBS))|" \
	  -e "s|@GOLDEN_X@|$$golden_x|" -e "s|@THREADS@|$(EQUIV_THREADS)|" -e "s|@WALL@|$(EQUIV_WALL_S)|" \
	  $(EQUIV_JOB) > $(2)/job.yaml
	printf '$(7)' >> $(2)/job.yaml

	cd $(2) || exit 1; start=$$(date +%s); \
	$(EQCHECK) --config job.yaml > run.log 2>&1; status=$$?; \
	echo "$(1) $(notdir $(2)): eqcheck exit $$status after $$(( $$(date +%s) - start )) s" | tee result.txt; \
	tail -5 run.log; \
	test $$status -eq $(8)
endef

# The placed netlist holds the scan chains and the layout's tap cells.
EQUIV_PLACE_JOB = constants: {scan_en: 0}\nignored_cells: [TAPCELL_ASAP7_75t_R]\n
# The routed netlist adds fillers and decaps of every flavour.
EQUIV_FINAL_JOB = constants: {scan_en: 0}\nignored_cells: [TAPCELL_ASAP7_75t_R, $(call equiv_yaml_list,$(foreach vt,R L SL,FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt) $(foreach size,1 2 4 6 10,DECAPx$(size)_ASAP7_75t_$(vt))))]\n

# LAST NETLIST OF THE FLOW
equiv: equiv-part equiv-top

equiv-part: $(BUILD)/lzd_part/final/final.odb
	$(call equiv_check,lzd_part,$(EQUIV_ROOT)/lzd_part/equiv/final,$(BUILD)/lzd_part/final/final.v,$(LAYOUT_LIBS_SS),--remove-port scan_out,$(EQUIV_DROP_SCAN_OUT),$(EQUIV_FINAL_JOB),0)

equiv-top: $(BUILD)/lzd_top/final/final.odb
	$(call equiv_check,lzd_top,$(EQUIV_ROOT)/lzd_top/equiv/final,$(BUILD)/lzd_top/final/final.v,$(LAYOUT_LIBS_SS),--blackbox lzd_part --remove-port scan_out,$(EQUIV_DROP_SCAN_OUT),$(EQUIV_FINAL_JOB),0)

# SYNTHESIZED NETLIST
equiv-synth: equiv-part-synth equiv-top-synth

equiv-part-synth: $(BUILD)/lzd_part/synth/synth.v
	$(call equiv_check,lzd_part,$(EQUIV_ROOT)/lzd_part/equiv/synth,$<,$(SYNTH_LIBS),,cat,,0)

equiv-top-synth: $(BUILD)/lzd_top/synth/synth.v
	$(call equiv_check,lzd_top,$(EQUIV_ROOT)/lzd_top/equiv/synth,$<,$(SYNTH_LIBS),--blackbox lzd_part,cat,,0)

# A placed partition with one AND gate turned into an OR must be found unequal (exit 1).
equiv-bad: $(BUILD)/lzd_part/place/place.odb
	$(call equiv_check,lzd_part,$(EQUIV_ROOT)/lzd_part/equiv/bad,$(BUILD)/lzd_part/place/place.v,$(LAYOUT_LIBS_SS),--remove-port scan_out,$(EQUIV_DROP_SCAN_OUT) | $(EQUIV_BREAK_GATE),$(EQUIV_PLACE_JOB),1)
