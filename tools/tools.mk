# ==============================================================================
# tools.mk : tool commands and recipes of the twfl build
# ==============================================================================

# ------------------------------------------------------------------------------
# Tools
# ------------------------------------------------------------------------------

SYNTH        ?= gatesyn
PNR          ?= laypnr
SIM          ?= poppy
EQUIV        ?= eqcheck
TOOL_THREADS ?= 8

PNR_RUN ?= $(PNR) -no_splash -exit -threads $(TOOL_THREADS)

# ------------------------------------------------------------------------------
# Kit views
# ------------------------------------------------------------------------------

PDK_ROOT ?= /opt/pdk
KIT_REF  ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref
SRAM     ?= RM_IHPSG13_1P_512x64_c2_bm_bist

# Synthesis reads the same views as the layout: the flow platform's cell views,
# and the kit's own SRAM timing view, whose read data capacitance limit the
# platform's copy gives in the wrong unit.
FLOW_HOME     ?= /opt/orfs/flow
PLATFORM_DIR  ?= $(FLOW_HOME)/platforms/ihp-sg13g2
STD_SLOW_LIB  ?= $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
SRAM_SLOW_LIB ?= $(KIT_REF)/sg13g2_sram/lib/$(SRAM)_slow_1p08V_125C.lib
TECH_LEF      ?= $(PLATFORM_DIR)/lef/sg13g2_tech.lef
STD_LEF       ?= $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
SRAM_LEF      ?= $(PLATFORM_DIR)/lef/$(SRAM).lef

SIM_MODELS ?= $(KIT_REF)/sg13g2_sram/verilog/$(SRAM).v \
              $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
              $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v \
              $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

TOP         ?= twfl
RTL_FILES   ?= $(sort $(wildcard rtl/*.v))
RTL_DEFINES ?=
SDC_FUNC    ?= constraints/twfl.sdc
SDC_SHIFT   ?= constraints/twfl_shift.sdc

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

SYNTH_DIR          ?= build/synth
SYNTH_NETLIST      ?= $(SYNTH_DIR)/$(TOP).v
SYNTH_CLOCK_GATING ?= 0
SYNTH_EFFORT       ?= medium

.PHONY: synth
synth: $(SYNTH_NETLIST)

$(SYNTH_NETLIST): $(call stamp,tools/synth.tcl tools/tools.mk $(RTL_FILES) $(SDC_FUNC) $(SYNTH_INPUTS) $(STD_SLOW_LIB) $(SRAM_SLOW_LIB))
	@mkdir -p $(SYNTH_DIR)
	rm -rf $(SYNTH_DIR)/stages
	SYNTH_TOP=$(TOP) SYNTH_DIR=$(SYNTH_DIR) RTL_FILES="$(RTL_FILES)" RTL_DEFINES="$(RTL_DEFINES)" SDC_FILE=$(SDC_FUNC) \
	STD_SLOW_LIB=$(STD_SLOW_LIB) SRAM_SLOW_LIB=$(SRAM_SLOW_LIB) \
	TECH_LEF=$(TECH_LEF) STD_LEF=$(STD_LEF) SRAM_LEF=$(SRAM_LEF) \
	SYNTH_CLOCK_GATING=$(SYNTH_CLOCK_GATING) SYNTH_EFFORT=$(SYNTH_EFFORT) SYNTH_THREADS=$(TOOL_THREADS) \
	$(SYNTH) --run-record $(SYNTH_DIR)/run.json tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 \
	|| { tail -n 20 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -E '^(Warning|ERROR)|FLOW-040' $(SYNTH_DIR)/synth.log || true
	@cat $(SYNTH_DIR)/cells.rpt

# ------------------------------------------------------------------------------
# Simulation
# ------------------------------------------------------------------------------

# Macro timing is left to static timing, so the models run without specify
# blocks, in RTL and gate runs alike.
TB_TOP       ?= twfl_tb
TB_FILES     ?= $(sort $(wildcard tb/*.sv))
SIM_SEED     ?= 1
SIM_FLAGS    ?= -nospecify -I tb --seed $(SIM_SEED)
SIM_PLUSARGS ?=
SIM_DIR      ?= build/sim
SIM_NETLIST  ?= $(SYNTH_NETLIST)
SIM_DEFINES  := $(addprefix +define+,$(RTL_DEFINES))

# $(call simulate,SOURCES,TOP,LOG)
simulate = $(SIM) sim $(SIM_FLAGS) $(SIM_DEFINES) --top $(2) $(1) $(SIM_MODELS) $(SIM_PLUSARGS) > $(3) 2>&1 \
	|| { tail -n 20 $(3); exit 1; }

.PHONY: sim-rtl sim-gate
sim-rtl: $(RTL_FILES) $(TB_FILES)
	@mkdir -p $(SIM_DIR)
	$(call simulate,$(TB_FILES) $(RTL_FILES),$(TB_TOP),$(SIM_DIR)/rtl.log)

sim-gate: $(SIM_NETLIST) $(TB_FILES)
	@mkdir -p $(SIM_DIR)
	$(call simulate,$(TB_FILES) $(SIM_NETLIST),$(TB_TOP),$(SIM_DIR)/gate.log)

# ------------------------------------------------------------------------------
# Equivalence
# ------------------------------------------------------------------------------

# The checker refuses paths through a symbolic link, and build is one, so each
# job runs in the real folder with its inputs one level below.
EQUIV_DIR     ?= build/equiv
EQUIV_NETLIST ?= $(if $(PLACE_NETLIST),$(PLACE_NETLIST),$(SYNTH_NETLIST))
EQUIV_WALL_S  ?= 1800

# $(call equivalence,NETLIST,NAME)
define equivalence
	@mkdir -p $(EQUIV_DIR)/$(2)/in
	rm -f $(EQUIV_DIR)/$(2)/report.json $(EQUIV_DIR)/$(2)/eqcheck.log
	$(SYNTH) ref --top $(TOP) $(addprefix -D,$(RTL_DEFINES)) --lib $(STD_SLOW_LIB) --lib $(SRAM_SLOW_LIB) --remove-port scan_out \
	    --findings $(EQUIV_DIR)/$(2)/in/findings.txt -o $(EQUIV_DIR)/$(2)/in/reference.v $(RTL_FILES) \
	    2> $(EQUIV_DIR)/$(2)/reference.log || { cat $(EQUIV_DIR)/$(2)/reference.log; exit 1; }
	tclsh tools/equiv.tcl top $(TOP) netlist $(1) work $(EQUIV_DIR)/$(2) \
	    findings $(EQUIV_DIR)/$(2)/in/findings.txt \
	    libs "$(realpath $(STD_SLOW_LIB) $(SRAM_SLOW_LIB))" clocks "clk aclk" remove scan_out \
	    constants "scan_en 0" hints "$(realpath $(SYNTH_DIR))/stages" \
	    threads $(TOOL_THREADS) wall $(EQUIV_WALL_S)
	cd $$(realpath $(EQUIV_DIR)/$(2)); status=0; \
	$(EQUIV) --config job.yaml > run.log 2>&1 || status=$$?; \
	grep -h 'Verdict' run.log || true; exit $$status
endef

.PHONY: equiv equiv-synth
equiv-synth: $(SYNTH_NETLIST)
	$(call equivalence,$(SYNTH_NETLIST),synth)

# The placed netlist is named by the top Makefile after this file is read, so
# the prerequisite is expanded a second time.
.SECONDEXPANSION:
equiv: $$(EQUIV_NETLIST)
	$(call equivalence,$(EQUIV_NETLIST),$(notdir $(basename $(EQUIV_NETLIST))))

# ------------------------------------------------------------------------------
# Simulation of the own checks
# ------------------------------------------------------------------------------

# Scan shift and four-state benches. poppy runs in four states by default and
# every register starts unknown, because no --two-state, -initreg or
# --x-initial option is given. A bench that calls $error exits with 1.
CHECK_SIM_FLAGS ?= -nospecify --seed 1 --threads 4

# $(call sim_define,NAME=VALUE) defines a macro for one simulation
sim_define = +define+$(1)

# $(call simulate_check,SOURCES,TOP,INCLUDE_DIR,LOG)
simulate_check = $(SIM) sim $(CHECK_SIM_FLAGS) $(SIM_DEFINES) -I $(3) --top $(2) $(1) $(SIM_MODELS) > $(4) 2>&1 \
	|| { tail -n 20 $(4); exit 1; }
