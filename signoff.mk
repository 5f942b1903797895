# ============================================================================
# signoff.mk : sign-off and own checks of both levels on final data
# ============================================================================

SIGNOFF_PORT     := build/signoff/mtp_port
SIGNOFF_TOP      := build/signoff/mtp_top
SIGNOFF_LOGS     := build/checks/signoff
SIGNOFF_PORT_ODB := build/flow_port/results/asap7/mtp_port/eco/6_final.odb
SIGNOFF_TOP_ODB  := build/flow_top/results/asap7/mtp_top/eco/6_final.odb
SIGNOFF_TOP_DEF  := build/flow_top/results/asap7/mtp_top/eco/6_final.def
SIGNOFF_NETLISTS := $(SIGNOFF_TOP)/layout/final.v $(SIGNOFF_PORT)/layout/final.v

# Runs one step with its log in SIGNOFF_LOGS. A failed step is listed and
# the steps after it still run, so that one make run reports every miss.
define signoff_step
{ $(2); } 2>&1 | tee $(SIGNOFF_LOGS)/$(subst /,_,$(1)).log \
  && echo "signoff step $(1): PASS" \
  || { echo "signoff step $(1): FAIL, see $(SIGNOFF_LOGS)/$(subst /,_,$(1)).log"; echo $(1) >> $(SIGNOFF_LOGS)/failed; }
endef

.PHONY: signoff signoff-port

# ----------------------------------------------------------------------------
# Sign-off of both levels
# ----------------------------------------------------------------------------
# The partition is signed off as soon as its ECO stage is done, so that
# make -j 2 signoff runs it beside the top's flow. It must finish before the
# top's run, whose levels check reads its verdict. Its exit status is kept
# and judged with the other steps.
SIGNOFF_JOBS     ?= 6
# The run named in the flat timing summary
RUN_NAME         ?= make signoff at commit $(shell git rev-parse --short HEAD)
SIGNOFF_PORT_KEY := $(call digest,$(PORT_ECO),signoff/mtp_port*.toml signoff/pending $(RTL) tb/*.sv tb/*/*.sv \
                      constraints/mtp_port_*.sdc designs/mtp_port.json)

signoff-port: $(STAMPS)/signoff-port-$(SIGNOFF_PORT_KEY)
$(STAMPS)/signoff-port-$(SIGNOFF_PORT_KEY): $(STAMPS)/port-eco-$(PORT_ECO)
	mkdir -p build/checks
	status=0; signoff run signoff/mtp_port.toml -j $(SIGNOFF_JOBS) --out $(SIGNOFF_PORT) > build/checks/signoff_port.log 2>&1 \
	  || status=$$?; echo $$status > build/checks/signoff_port.status
	$(call stamp,signoff-port,$(SIGNOFF_PORT_KEY))

# Every own script reads the final database of the flow or the netlists and
# parasitics that signoff wrote from it.
signoff: signoff-port port-eco top-eco maps
	rm -rf $(SIGNOFF_LOGS)
	mkdir -p $(SIGNOFF_LOGS)
	$(call signoff_step,signoff/mtp_port,cat build/checks/signoff_port.log && exit $$(cat build/checks/signoff_port.status))
	$(call signoff_step,signoff/mtp_top,signoff run signoff/mtp_top.toml --out $(SIGNOFF_TOP))

	$(call signoff_step,floorplan/mtp_port,CHECK_DB=$(SIGNOFF_PORT_ODB) CHECK_SETTINGS=flow/mtp_port/config.mk \
	  openroad -exit -no_init -no_splash -threads 3 scripts/check_floorplan.tcl)
	$(call signoff_step,floorplan/mtp_top,CHECK_DB=$(SIGNOFF_TOP_ODB) CHECK_SETTINGS=flow/mtp_top/config.mk \
	  openroad -exit -no_init -no_splash -threads 3 scripts/check_floorplan.tcl)
	$(call signoff_step,floorplan/long_strip,CHECK_DB=$(SIGNOFF_TOP_ODB) CHECK_DB_OUT=build/check_floorplan_long_strip.odb \
	  openroad -exit -no_init -no_splash -threads 2 tests/cases/check_floorplan_top_long_strip.tcl \
	  && ! CHECK_PENDING=/dev/null CHECK_DB=build/check_floorplan_long_strip.odb CHECK_SETTINGS=flow/mtp_top/config.mk \
	  openroad -exit -no_init -no_splash -threads 2 scripts/check_floorplan.tcl > build/check_floorplan_long_strip.log \
	  && grep '^FAIL aspect ratio' build/check_floorplan_long_strip.log)
	$(call signoff_step,scan_shift,scripts/scan_shift $(SIGNOFF_PORT_ODB) $(SIGNOFF_TOP_ODB))
	$(call signoff_step,sram_slack,SRAM_DB=$(SIGNOFF_PORT)/layout/final.odb SRAM_SPEF=$(SIGNOFF_PORT)/parasitics/SS.spef \
	  openroad -no_splash -exit -threads 3 scripts/sram_slack.tcl)
	$(call signoff_step,vt_share/mtp_port,VT_DESIGN=$(SIGNOFF_PORT_ODB) openroad -no_splash -exit scripts/vt_share.tcl)
	$(call signoff_step,vt_share/mtp_top,VT_DESIGN=$(SIGNOFF_TOP_ODB) openroad -no_splash -exit scripts/vt_share.tcl)
	$(call signoff_step,ir_spread,IR_DEF=$(SIGNOFF_TOP_DEF) IR_PORT_LEF=build/flow_top/abstract/mtp_port.lef \
	  IR_SIGNOFF=$(SIGNOFF_TOP) IR_PORT_MW=$$(python3 -c "import json; print(json.load(open('$(SIGNOFF_PORT)/report.json'))['figures']['power_mw'])") \
	  IR_SEGMENT_UM=5.4 IR_LIMIT_PCT=2.4 IR_OUT=build/checks/ir_spread openroad -exit -no_init -no_splash -threads 1 scripts/ir_spread.tcl)
	$(call signoff_step,ir_spread/whole_pins,! IR_DEF=$(SIGNOFF_TOP_DEF) IR_PORT_LEF=build/flow_top/abstract/mtp_port.lef \
	  IR_SIGNOFF=$(SIGNOFF_TOP) IR_PORT_MW=$$(python3 -c "import json; print(json.load(open('$(SIGNOFF_PORT)/report.json'))['figures']['power_mw'])") \
	  IR_SEGMENT_UM=0 IR_LIMIT_PCT=2.4 IR_OUT=build/checks/ir_spread_whole openroad -exit -no_init -no_splash -threads 1 scripts/ir_spread.tcl \
	  > build/checks/ir_spread_whole.log && grep '^ir_spread: FAIL VDD' build/checks/ir_spread_whole.log)
	$(call signoff_step,flat_timing,FLAT_TOP=$(SIGNOFF_TOP) FLAT_PORT=$(SIGNOFF_PORT) FLAT_RUN="$(RUN_NAME)" tclsh scripts/flat_timing.tcl)
	$(call signoff_step,mbist_netlist,scripts/mbist_netlist $(SIGNOFF_NETLISTS))
	$(call signoff_step,reset_xcheck,scripts/reset_xcheck $(SIGNOFF_NETLISTS))

# Excerpts for the run record
	mkdir -p runs/flat_timing
	cp build/checks/flat_timing/excerpts/*.txt runs/flat_timing/ || echo "no flat timing excerpts to copy"

	if [[ -s $(SIGNOFF_LOGS)/failed ]]; then \
	  echo "signoff: $$(wc -l < $(SIGNOFF_LOGS)/failed) steps failed: $$(tr '\n' ' ' < $(SIGNOFF_LOGS)/failed)"; \
	  exit 1; \
	fi
	echo "signoff: every step passed"
