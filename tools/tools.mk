# Synthesis and layout commands, included by flow/flow.mk

SYNTH_EXE ?= gatesyn
PNR_EXE ?= laypnr
SYNTH_THREADS ?= 8
PNR_THREADS ?= 8

# $(call run_synth,top,RTL files,SDC,output folder,NAME=VALUE defines)
define run_synth
mkdir -p $(4)
SYNTH_TOP=$(1) SYNTH_RTL="$(2)" SYNTH_SDC=$(3) SYNTH_OUT=$(4) SYNTH_DEFINES="$(5)" \
  SYNTH_THREADS=$(SYNTH_THREADS) PLATFORM_DIR=$(PLATFORM_DIR) \
  $(SYNTH_EXE) tools/synth.tcl > $(4)/synth.log 2>&1 || { tail -20 $(4)/synth.log; exit 1; }
endef

# $(call run_pnr,step script,log file)
define run_pnr
mkdir -p $(dir $(2))
PNR_THREADS=$(PNR_THREADS) $(PNR_EXE) -exit -no_splash -threads $(PNR_THREADS) \
  -log $(2) $(1) > /dev/null 2>&1 || { tail -30 $(2); exit 1; }
endef
