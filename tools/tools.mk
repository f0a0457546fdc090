# SYNTHESIS
# $(call synthesize,out_dir,sdc,rtl_files)
define synthesize
mkdir -p $(1)
SYNTH_DIR=$(1) SYNTH_SDC=$(2) RTL_FILES="$(3)" \
  gatesyn --run-record $(1)/run.json tools/synth.tcl > $(1)/synth.log 2>&1 \
  || { tail -20 $(1)/synth.log; exit 1; }
grep -h "FLOW-040" $(1)/synth.log
endef

# LAYOUT
# Every stage runs under --no-guess, so a constraint that matches nothing, or any step
# that would drop or guess something, stops the stage with a non-zero exit.
LAYOUT_THREADS ?= 8

# $(call layout_stage,script,log)
define layout_stage
mkdir -p $(dir $(2))
FLOW_HOOKS=tools/hooks laypnr --no-guess -threads $(LAYOUT_THREADS) -exit $(1) > $(2) 2>&1 \
  || { grep -E "ERROR|FLOW ERROR" $(2) | tail -20; tail -5 $(2); exit 1; }
endef

# EQUIVALENCE
EQUIVALENCE_JOBS := tools/eqcheck

# The checker refuses a path through a link and inputs in its working folder, so it
# runs in the real build folder with its inputs one folder below.
# $(call equivalence_job,work_dir,stages,job_template)
define equivalence_job
cp -r $(2) $(1)/in/stages
sed -e 's|@DESIGN@|$(DESIGN)|g' -e 's|@LIBS@|$(subst $(space),$(comma) ,$(foreach lib,$(SLOW_LIBS),'$(lib)'))|g' \
  $(3) > $(1)/job.yaml
cd $$(realpath $(1)) && eqcheck --config job.yaml > eqcheck.log 2>&1; status=$$?; \
  tail -5 eqcheck.log; exit $$status
endef

# $(call equivalence,work_dir,netlist,stages,rtl_files,job_template)
define equivalence
rm -rf $(1) && mkdir -p $(1)/in
gatesyn ref --top $(DESIGN) $(foreach lib,$(SLOW_LIBS),--lib $(lib)) --remove-port scan_out \
  --findings $(1)/in/ref.findings -o $(1)/in/ref.v $(4) > $(1)/ref.log 2>&1 \
  || { tail -20 $(1)/ref.log; exit 1; }
python3 tools/eqcheck/remove_ports.py $(2) $(1)/in/net.v scan_out
$(call equivalence_job,$(1),$(3),$(5))
endef

# The reference is a word-level file that synthesis wrote with SYNTH_WORDS, and the
# netlist's registers pair with its flip-flops by name.
# $(call equivalence_words,work_dir,netlist,stages,words_file,job_template)
define equivalence_words
rm -rf $(1) && mkdir -p $(1)/in
cp $(4) $(1)/in/ref.v
cp $(2) $(1)/in/net.v
$(call equivalence_job,$(1),$(3),$(5))
endef

# SIMULATION
SIMULATOR = poppy sim
SIM_THREADS ?= 4

# Every run is four-state and starts with all registers unknown. Netlists run with the
# cells' specify blocks off, since the checks are functional and use no delays.
# $(call simulate,log,file_list,top,extra_options)
define simulate
$(SIMULATOR) -f $(2) --top $(3) --seed 1 --threads $(SIM_THREADS) $(4) > $(1) 2>&1 \
  || { tail -20 $(1); exit 1; }
endef

NETLIST_SIM_OPTIONS := -nospecify

empty :=
space := $(empty) $(empty)
comma := ,
