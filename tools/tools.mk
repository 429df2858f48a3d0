# Tool commands of the flow, included by the Makefile

KIT_LIB := $(PDK_ROOT)/ihp-sg13g2/libs.ref

# Synthesis
SYNTH_CMD     = gatesyn $(SYNTH_SCRIPT)
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_VERSION = gatesyn --version

# Equivalence reference, from the same reader as synthesis
REF_CMD = gatesyn ref --top $(BLOCK) --threads $(THREADS) \
	--lib $(KIT_LIB)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(foreach macro,$(MACROS),--lib $(KIT_LIB)/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib) \
	$(foreach port,$(SCAN_OUTPUTS),--remove-port $(port)) \
	$(foreach dir,$(RTL_INCLUDE),-I $(dir))

# Place and route, a Tcl session per stage
PNR_CMD     = laypnr -no_init -no_splash -exit -threads $(THREADS)
PNR_HOOKS  := tools/pnr_hooks.tcl
PNR_VERSION = laypnr -version

# Equivalence
EQUIV_CMD      = eqcheck --config
EQUIV_JOB     := tools/eqcheck.yml
EQUIV_VERSION  = eqcheck --version

# Simulation
SIM_CMD     = poppy sim
SIM_VERSION = poppy --version

# Testbench run from the repository root, the plusargs following:
# $(call SIM_BENCH,file list,top,work folder,threads). The kit's SRAM models
# carry timing checks that a zero-delay RTL run trips, so specify blocks are off.
SIM_BENCH = $(SIM_CMD) -f $(1) --top $(2) --cache $(3) --threads $(4) --build-threads $(4) -nospecify

# Switching activity of a run as SAIF, written when the run ends:
# $(call SIM_ACTIVITY,file,instance path of the design)
SIM_ACTIVITY = --activity $(1) --activity-scope $(2)

# Versions, which also fails where a tool is missing
tool-versions:
	@$(SYNTH_VERSION) | head -1
	@$(PNR_VERSION) | head -1
	@$(EQUIV_VERSION) | head -1
	@$(SIM_VERSION) | head -1

# Equivalence of two releases' RTL (scripts/equiv_releases.py): the newer
# side's reference against the older side's synthesis, each a template whose
# {fields} the script fills in
RELEASES_THREADS ?= 4
RELEASES_LIBS = $(KIT_LIB)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(foreach macro,$(MACROS),$(KIT_LIB)/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)
RELEASES_REF_UNIT = gatesyn ref --top {top} --threads $(RELEASES_THREADS) $(foreach lib,$(RELEASES_LIBS),--lib $(lib)) \
	-o {out} --findings {findings} {files}
RELEASES_REF_BLOCK = gatesyn ref --top {top} --threads $(RELEASES_THREADS) $(foreach lib,$(RELEASES_LIBS),--lib $(lib)) \
	$(foreach port,$(SCAN_OUTPUTS),--remove-port $(port)) -o {out} --findings {findings} {files}
RELEASES_SYNTH = BLOCK={top} SYNTH_DIR={out} THREADS=$(RELEASES_THREADS) SDC_FUNC=$(SDC_FUNC) \
	RTL_FILES="{files}" RTL_INCLUDE= $(SYNTH_CMD)
RELEASES_EQUIV = $(EQUIV_CMD) {job}
RELEASES_JOB := tools/equiv_releases.yml
RELEASES_JOB_UNRESET := tools/equiv_releases_unreset.yml
RELEASES_SUMMARY = $(PYTHON_EXE) tools/equiv_summary.py {work} {exit}
