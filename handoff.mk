# Hand-off views of adair_dpd for the top, included by the top Makefile

BUILD_DIR ?= build
CONFIG ?= adair_dpd
FLOW_DIR ?= $(BUILD_DIR)/$(CONFIG)
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
HANDOFF_LAYOUT ?= $(FLOW_DIR)

# Each configuration's views carry its name in their file names and
# library names. The cell in every view stays adair_dpd.
HANDOFF_NAME = $(CONFIG)
HANDOFF_DIR ?= $(BUILD_DIR)/handoff$(CONFIG_SUBDIR)
HANDOFF_WORK = $(HANDOFF_DIR)/work
HANDOFF_THREADS ?= 4
HANDOFF_CORNERS = slow typical fast
HANDOFF_MODES = func shift
HANDOFF_VIEWS = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(mode)_$(corner)))
HANDOFF_STA ?= openroad

HANDOFF_BASE = $(HANDOFF_DIR)/$(HANDOFF_NAME)
HANDOFF_NETLIST = $(HANDOFF_BASE).v
HANDOFF_LIBS = $(foreach view,$(HANDOFF_VIEWS),$(HANDOFF_BASE)_$(view).lib)
HANDOFF_SPEFS = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_BASE)_$(corner).spef)
HANDOFF_FILES = $(HANDOFF_BASE).gds $(HANDOFF_BASE).lef $(HANDOFF_NETLIST) $(HANDOFF_SPEFS) \
  $(foreach view,$(HANDOFF_VIEWS),$(HANDOFF_BASE)_$(view).sdc) $(HANDOFF_LIBS) \
  $(HANDOFF_DIR)/crossing_endpoints.tsv $(HANDOFF_BASE).func.views.sdc

handoff_mode = $(word 1,$(subst _, ,$(1)))
handoff_corner = $(word 2,$(subst _, ,$(1)))

# $(call handoff_session,script,log): a plain OpenROAD session
define handoff_session
$(HANDOFF_STA) -exit -no_splash -threads $(HANDOFF_THREADS) -log $(2) $(1) > /dev/null 2>&1 || { tail -30 $(2); exit 1; }
endef

.PHONY: handoff gds handoff-layout handoff-compare

handoff: $(HANDOFF_FILES) $(HANDOFF_DIR)/readback.txt

export PLATFORM_DIR HANDOFF_LIB_DIR

# layout
# The views are taken from the layout in HANDOFF_LAYOUT as it stands, and
# make never rebuilds it: its files are no prerequisites, so no flow stage
# runs. The stamp holds their sha256 and changes only with their content.
HANDOFF_LAYOUT_FILES = 6_final.odb 6_final.def 6_final.gds 6_final.v
HANDOFF_STAMP = $(HANDOFF_WORK)/layout.sha256

handoff-layout:
	@mkdir -p $(HANDOFF_WORK)
	@cd $(HANDOFF_LAYOUT) && sha256sum $(HANDOFF_LAYOUT_FILES) > $(abspath $(HANDOFF_STAMP)).new \
	  || { echo "FAIL: $(HANDOFF_LAYOUT) lacks a final layout file"; rm -f $(abspath $(HANDOFF_STAMP)).new; exit 1; }
	@if cmp -s $(HANDOFF_STAMP).new $(HANDOFF_STAMP); then rm $(HANDOFF_STAMP).new; \
	  else mv $(HANDOFF_STAMP).new $(HANDOFF_STAMP); echo "handoff: layout of $(HANDOFF_LAYOUT)"; fi

$(HANDOFF_STAMP): handoff-layout ;

# GDS
# Sign-off reads the stream beside the final DEF, so make gds writes it there.
gds: $(FLOW_DIR)/6_final.gds

$(FLOW_DIR)/6_final.gds: $(FLOW_DIR)/6_final.def scripts/handoff/stream.py
	mkdir -p $(HANDOFF_WORK)
	klayout -zz -r scripts/handoff/stream.py -rd def=$< -rd out=$@ -rd platform=$(PLATFORM_DIR) \
	  > $(HANDOFF_WORK)/stream.log 2>&1 || { tail -20 $(HANDOFF_WORK)/stream.log; rm -f $@; exit 1; }

$(HANDOFF_BASE).gds: $(HANDOFF_STAMP)
	cp $(HANDOFF_LAYOUT)/6_final.gds $@

# netlist
$(HANDOFF_NETLIST): $(HANDOFF_STAMP)
	cp $(HANDOFF_LAYOUT)/6_final.v $@

# LEF abstract
$(HANDOFF_WORK)/$(HANDOFF_NAME).raw.lef: export HANDOFF_LAYOUT := $(HANDOFF_LAYOUT)
$(HANDOFF_WORK)/$(HANDOFF_NAME).raw.lef: export HANDOFF_RAW_LEF = $@
$(HANDOFF_WORK)/$(HANDOFF_NAME).raw.lef: PNR_THREADS = $(HANDOFF_THREADS)
$(HANDOFF_WORK)/$(HANDOFF_NAME).raw.lef: $(HANDOFF_STAMP) scripts/handoff/abstract.tcl
	$(call run_pnr,scripts/handoff/abstract.tcl,$(HANDOFF_WORK)/abstract.log)

$(HANDOFF_BASE).lef: $(HANDOFF_WORK)/$(HANDOFF_NAME).raw.lef $(HANDOFF_STAMP) scripts/handoff/abstract_lef.py
	python3 scripts/handoff/abstract_lef.py --raw $< --def $(HANDOFF_LAYOUT)/6_final.def --out $@ \
	  || { rm -f $@; exit 1; }

# parasitics
# The platform's rules hold one model, so the corners share one extraction.
$(HANDOFF_WORK)/$(HANDOFF_NAME).spef: $(HANDOFF_STAMP) scripts/handoff/parasitics.tcl
	HANDOFF_LAYOUT=$(HANDOFF_LAYOUT) HANDOFF_SPEF=$@ HANDOFF_THREADS=$(HANDOFF_THREADS) \
	  $(call handoff_session,scripts/handoff/parasitics.tcl,$(HANDOFF_WORK)/parasitics.log)

$(HANDOFF_BASE)_%.spef: $(HANDOFF_WORK)/$(HANDOFF_NAME).spef
	cp $< $@

# Liberty of the sequential cells
# The kit puts a when condition on the clock gate's falling arc, which the
# timer does not follow once scan_mode ties the test enable to 1: shift hold
# then reads -55.5 ps at SS. Sign-off reads copies without the condition,
# and so does every session here.
HANDOFF_LIB_DIR = $(HANDOFF_WORK)/lib
HANDOFF_SEQ_LIBS = $(foreach flavour,LVT SLVT,$(foreach corner,SS TT FF,\
  $(HANDOFF_LIB_DIR)/asap7sc7p5t_SEQ_$(flavour)_$(corner)_nldm_220123.lib))

$(HANDOFF_LIB_DIR)/%.lib: $(PLATFORM_DIR)/lib/NLDM/%.lib
	mkdir -p $(@D)
	perl -0pe 's/(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";/$$1/g' $< > $@
	perl -0ne 'exit(/combinational_fall;\s*when : "\(ENA\)/ ? 0 : 1)' $< \
	  && perl -0ne 'exit(/combinational_fall;\s*when : "\(ENA\)/ ? 1 : 0)' $@ || { rm -f $@; exit 1; }

# constraints
# One file for each mode and corner, because the register nearest to the
# mean clock arrival differs between corners.
HANDOFF_SESSION_FILES = scripts/handoff/block_session.tcl $(HANDOFF_NETLIST) $(HANDOFF_SEQ_LIBS) $(HANDOFF_SPEFS)

$(HANDOFF_BASE)_%.sdc: constraints/adair_dpd.func.sdc constraints/adair_dpd.shift.sdc \
    scripts/handoff/constraints.tcl $(HANDOFF_SESSION_FILES)
	HANDOFF_CORNER=$(call handoff_corner,$*) \
	  HANDOFF_NETLIST=$(HANDOFF_NETLIST) HANDOFF_SPEF=$(HANDOFF_BASE)_$(call handoff_corner,$*).spef \
	  HANDOFF_SOURCE_SDC=constraints/adair_dpd.$(call handoff_mode,$*).sdc HANDOFF_OUT=$@ \
	  $(call handoff_session,scripts/handoff/constraints.tcl,$(HANDOFF_WORK)/constraints_$*.log)

# timing views
# The driving cell of the inputs would be counted into every arc of the
# model, so the views are written from the hand-off SDC without it.
$(HANDOFF_WORK)/%.views.sdc: $(HANDOFF_BASE)_%.sdc
	sed '/^[[:space:]]*set_driving_cell[[:space:]]/d' $< > $@
	! grep -n set_driving_cell $@

# The model writer derates the setup and hold arcs as the constraints say,
# but not the clock-to-output arcs and the clock insertion, which
# scripts/handoff/merge_views.py scales afterwards. It also leaves out the
# clock uncertainty: in func, clk_h and clk_q carry a larger setup
# uncertainty than clk_fs, so the setup arcs of their captures are written
# in sessions of their own and raised by the difference. The writer gives
# the cell the area of its cells and macros, and the merge puts in the die's.
HANDOFF_EARLY = 0.95
HANDOFF_LATE = 1.05
HANDOFF_MACRO_EARLY = 0.90
HANDOFF_MACRO_LATE = 1.10
HANDOFF_CAPTURE_CLOCKS_func = clk_h clk_q
HANDOFF_CAPTURE_CLOCKS_shift =
handoff_captures = $(foreach clock,$(HANDOFF_CAPTURE_CLOCKS_$(call handoff_mode,$(1))),$(HANDOFF_WORK)/$(1).$(clock)/model.lib)

# The stem of each model rule is the view, such as func_slow.
$(HANDOFF_WORK)/%/model.lib: PNR_THREADS = $(HANDOFF_THREADS)
$(HANDOFF_WORK)/%/model.lib: export HANDOFF_LAYOUT := $(HANDOFF_LAYOUT)
$(HANDOFF_WORK)/%/model.lib: export HANDOFF_NAME := $(HANDOFF_NAME)
$(HANDOFF_WORK)/%/model.lib: export HANDOFF_MODE = $(call handoff_mode,$*)
$(HANDOFF_WORK)/%/model.lib: export HANDOFF_CORNER = $(call handoff_corner,$*)
$(HANDOFF_WORK)/%/model.lib: export HANDOFF_SPEF = $(HANDOFF_BASE)_$(call handoff_corner,$*).spef
$(HANDOFF_WORK)/%/model.lib: export HANDOFF_SDC = $(HANDOFF_WORK)/$*.views.sdc
$(HANDOFF_WORK)/%/model.lib: export HANDOFF_MODEL = $(@D)/model.lib
$(HANDOFF_WORK)/%/model.lib: export HANDOFF_CAPTURE =
$(HANDOFF_WORK)/%.clk_h/model.lib: export HANDOFF_CAPTURE = clk_h
$(HANDOFF_WORK)/%.clk_q/model.lib: export HANDOFF_CAPTURE = clk_q

HANDOFF_MODEL_INPUTS = $(HANDOFF_STAMP) scripts/handoff/timing_view.tcl $(HANDOFF_SEQ_LIBS) $(HANDOFF_SPEFS)

# $(call handoff_model,log name)
define handoff_model
mkdir -p $(@D)
$(call run_pnr,scripts/handoff/timing_view.tcl,$(HANDOFF_WORK)/timing_$(1).log)
test -s $@
endef

$(HANDOFF_WORK)/%.all/model.lib: $(HANDOFF_WORK)/%.views.sdc $(HANDOFF_MODEL_INPUTS)
	$(call handoff_model,$*)

$(HANDOFF_WORK)/%.clk_h/model.lib: $(HANDOFF_WORK)/%.views.sdc $(HANDOFF_MODEL_INPUTS)
	$(call handoff_model,$*.clk_h)

$(HANDOFF_WORK)/%.clk_q/model.lib: $(HANDOFF_WORK)/%.views.sdc $(HANDOFF_MODEL_INPUTS)
	$(call handoff_model,$*.clk_q)

.SECONDEXPANSION:
$(HANDOFF_BASE)_%.lib: $(HANDOFF_WORK)/%.all/model.lib $$(call handoff_captures,$$*) \
    $(HANDOFF_WORK)/%.views.sdc $(HANDOFF_STAMP) scripts/handoff/merge_views.py
	python3 scripts/handoff/merge_views.py --model $(HANDOFF_WORK)/$*.all/model.lib \
	  $(foreach clock,$(HANDOFF_CAPTURE_CLOCKS_$(call handoff_mode,$*)),--capture $(clock)=$(HANDOFF_WORK)/$*.$(clock)/model.lib) \
	  --sdc $(HANDOFF_WORK)/$*.views.sdc --early $(HANDOFF_EARLY) --late $(HANDOFF_LATE) \
	  --macro-early $(HANDOFF_MACRO_EARLY) --macro-late $(HANDOFF_MACRO_LATE) --def $(HANDOFF_LAYOUT)/6_final.def \
	  --out $@ || { rm -f $@; exit 1; }

# read-back
# Each hand-off SDC is read in a plain session of the netlist and its
# corner's SPEF, which fails on any warning, and times the block flat.
$(HANDOFF_WORK)/check_%.tsv: $(HANDOFF_BASE)_%.sdc scripts/handoff/sdc_check.tcl \
    scripts/handoff/port_slacks.tcl $(HANDOFF_SESSION_FILES)
	HANDOFF_CORNER=$(call handoff_corner,$*) HANDOFF_NETLIST=$(HANDOFF_NETLIST) \
	  HANDOFF_SPEF=$(HANDOFF_BASE)_$(call handoff_corner,$*).spef HANDOFF_SDC=$< HANDOFF_OUT=$@ \
	  $(call handoff_session,scripts/handoff/sdc_check.tcl,$(HANDOFF_WORK)/check_$*.log)

# Each view is the cell of a small top, timed with the same budgets.
# In func the top adds the multicycle paths of the response stream, and the
# wrapper takes them from the hand-off file as they stand.
HANDOFF_TOP_SDC = $(HANDOFF_BASE).func.views.sdc

$(HANDOFF_TOP_SDC): constraints/adair_dpd.func.views.sdc
	cp $< $@

$(HANDOFF_WORK)/wrapper_%.sdc: $(HANDOFF_WORK)/check_%.tsv $(HANDOFF_NETLIST) scripts/handoff/wrapper.py $(HANDOFF_TOP_SDC)
	python3 scripts/handoff/wrapper.py --netlist $(HANDOFF_NETLIST) --effective $(HANDOFF_WORK)/check_$*.effective.sdc \
	  --check $< --verilog $(HANDOFF_WORK)/wrapper_$*.v --sdc $@ \
	  $(if $(filter func,$(call handoff_mode,$*)),--top-sdc $(HANDOFF_TOP_SDC))

$(HANDOFF_WORK)/view_%.tsv: $(HANDOFF_BASE)_%.lib $(HANDOFF_WORK)/wrapper_%.sdc $(HANDOFF_BASE).lef \
    scripts/handoff/view_check.tcl scripts/handoff/port_slacks.tcl
	HANDOFF_CORNER=$(call handoff_corner,$*) HANDOFF_VIEW=$< HANDOFF_ABSTRACT=$(HANDOFF_BASE).lef \
	  HANDOFF_WRAPPER=$(HANDOFF_WORK)/wrapper_$*.v HANDOFF_WRAPPER_SDC=$(HANDOFF_WORK)/wrapper_$*.sdc HANDOFF_OUT=$@ \
	  $(call handoff_session,scripts/handoff/view_check.tcl,$(HANDOFF_WORK)/view_$*.log)

# Pins by name, layer and rectangle in the abstract, the final DEF and the
# stream, the outline in these and the Liberty views, and the correlator's
# lanes and sum macros against TAPS of the design description.
$(HANDOFF_WORK)/pin_check.txt: $(HANDOFF_BASE).lef $(HANDOFF_BASE).gds $(HANDOFF_NETLIST) $(HANDOFF_LIBS) $(HANDOFF_STAMP) \
    $(DESIGN_JSON) scripts/handoff/pin_check.py
	python3 scripts/handoff/pin_check.py --lef $(HANDOFF_BASE).lef --def $(HANDOFF_LAYOUT)/6_final.def \
	  --gds $(HANDOFF_BASE).gds --netlist $(HANDOFF_NETLIST) $(addprefix --lib ,$(HANDOFF_LIBS)) \
	  --design $(DESIGN_JSON) --out $@

$(HANDOFF_DIR)/readback.txt: $(foreach view,$(HANDOFF_VIEWS),$(HANDOFF_WORK)/check_$(view).tsv $(HANDOFF_WORK)/view_$(view).tsv) \
    $(HANDOFF_WORK)/pin_check.txt scripts/handoff/readback.py
	python3 scripts/handoff/readback.py --name $(HANDOFF_NAME) --work $(HANDOFF_WORK) --views "$(HANDOFF_VIEWS)" --out $@ \
	  || { rm -f $@; exit 1; }

.SECONDARY: $(foreach view,$(HANDOFF_VIEWS),$(HANDOFF_WORK)/$(view).views.sdc $(HANDOFF_WORK)/wrapper_$(view).sdc \
  $(foreach session,all clk_h clk_q,$(HANDOFF_WORK)/$(view).$(session)/model.lib))

# worst slacks of the hand-off SDC against a sign-off run of the same layout
SIGNOFF_DIR ?= $(BUILD_DIR)/signoff/$(CONFIG)

handoff-compare: $(foreach view,$(HANDOFF_VIEWS),$(HANDOFF_WORK)/check_$(view).tsv)
	python3 scripts/handoff/signoff_compare.py --work $(HANDOFF_WORK) --signoff $(SIGNOFF_DIR) --views "$(HANDOFF_VIEWS)"

# inter-clock endpoints
$(HANDOFF_DIR)/crossing_endpoints.tsv: $(HANDOFF_STAMP) constraints/adair_dpd.func.sdc \
    scripts/crossing_report.py scripts/crossing_report.tcl scripts/crossing_structures.toml scripts/layout_session.tcl
	mkdir -p $(HANDOFF_WORK)
	python3 scripts/crossing_report.py --def $(HANDOFF_LAYOUT)/6_final.def --out-dir $(HANDOFF_WORK)/crossing --endpoints $@ \
	  --jobs $(CHECK_JOBS) > $(HANDOFF_WORK)/crossing.log 2>&1 || { tail -20 $(HANDOFF_WORK)/crossing.log; rm -f $@; exit 1; }
