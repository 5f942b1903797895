# ============================================================================
# Makefile : build, checks and hand-off views of Pisolite-MTP
# ============================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -eo pipefail -c
export TMPDIR ?= /tmp

STAMPS   := build/stamps
# The flow's stages run one after another. A parallel make (CI runs make -j 2)
# would otherwise start two goals of one call at once, such as synthesis
# before its canonical netlist exists.
ORFS     := $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile
PORT     := $(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/mtp_port/config.mk
TOP_ECO_FLOW := $(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/mtp_top/config.mk
PORT_RESULTS := build/flow_port/results/asap7/mtp_port/base
PORT_ECO_RESULTS := build/flow_port/results/asap7/mtp_port/eco
TOP_RESULTS  := build/flow_top/results/asap7/mtp_top/base
TOP_ECO_RESULTS := build/flow_top/results/asap7/mtp_top/eco

# The top is placed, clocked and routed on the views and GDS of the routed
# partition before its ECO, so that the partition's ECO passes run beside
# it. Both views have the same LEF, because the abstract obstructs every
# occupied layer whole. The top's ECO stage and sign-off read the views
# and GDS of the partition after its ECO.
TOP      := $(TOP_ECO_FLOW) PORT_ABSTRACT=$(CURDIR)/build/flow_top/routed PORT_GDS=$(CURDIR)/$(PORT_RESULTS)/6_final.gds

# A stage runs again when the content of its inputs or of an earlier stage's
# inputs changes. Each stamp name carries that digest, so file dates and a
# fresh checkout do not matter.
digest = $(shell (echo $(1); cat $(sort $(wildcard $(2))) /dev/null) | sha1sum | cut -c1-12)

RTL      := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
PORT_RTL := $(shell python3 -c "import json; print(' '.join(json.load(open('designs/mtp_port.json'))['files']))")

# ----------------------------------------------------------------------------
# Stage digests
# ----------------------------------------------------------------------------
PORT_SYNTH := $(call digest,,$(PORT_RTL) flow/mtp_port/config.mk constraints/mtp_port_*.sdc)
PORT_FLOOR := $(call digest,$(PORT_SYNTH),$(addprefix flow/scripts/,floorplan_port.tcl pins_port.tcl macros_port.tcl pdn_port.tcl scan_swap.tcl check_*.tcl))
PORT_GP    := $(call digest,$(PORT_FLOOR),flow/scripts/scan_stitch.tcl)
PORT_PLACE := $(call digest,$(PORT_GP),flow/scripts/place_port.tcl)
PORT_CTS   := $(call digest,$(PORT_PLACE),flow/scripts/clock_*_port.tcl)
PORT_GRT   := $(call digest,$(PORT_CTS),flow/scripts/route_*port.tcl)
PORT_ROUTE := $(call digest,$(PORT_GRT),)
PORT_FINAL := $(call digest,$(PORT_ROUTE),)
PORT_ECO   := $(call digest,$(PORT_FINAL),flow/scripts/eco_port.tcl flow/scripts/eco_common.tcl flow/scripts/route_pre_port.tcl)
PORT_VIEW  := $(call digest,$(PORT_ECO),flow/scripts/abstract_port.tcl)
PORT_ROUTED := $(call digest,$(PORT_FINAL),flow/scripts/abstract_port.tcl)
PORT_FACE  := $(call digest,$(PORT_GP),flow/scripts/abstract_port.tcl)
TOP_SYNTH  := $(call digest,$(PORT_FACE),$(RTL) flow/mtp_top/config.mk constraints/mtp_top_*.sdc flow/scripts/keep_top.tcl)
TOP_LATE   := $(addprefix flow/scripts/,trunk_top.tcl balance_top.tcl clock_top.tcl fastroute_top.tcl grt_top.tcl grt_report_top.tcl \
                repair_grt_top.tcl \
                final_top.tcl clock_report_top.tcl eco_top.tcl)
TOP_FLOOR  := $(call digest,$(TOP_SYNTH) $(PORT_ROUTED),$(filter-out $(TOP_LATE),$(wildcard flow/scripts/*_top.tcl)) \
                flow/scripts/scan_swap.tcl flow/scripts/check_*.tcl)
TOP_PLACE  := $(call digest,$(TOP_FLOOR),flow/scripts/scan_stitch.tcl)
TOP_CTS    := $(call digest,$(TOP_PLACE),$(addprefix flow/scripts/,trunk_top.tcl balance_top.tcl clock_top.tcl))
TOP_GRT    := $(call digest,$(TOP_CTS),$(addprefix flow/scripts/,fastroute_top.tcl grt_top.tcl grt_report_top.tcl repair_grt_top.tcl))
TOP_ROUTE  := $(call digest,$(TOP_GRT),)
TOP_FINAL  := $(call digest,$(TOP_ROUTE),$(addprefix flow/scripts/,final_top.tcl clock_report_top.tcl))
TOP_ECO    := $(call digest,$(TOP_FINAL) $(PORT_VIEW),flow/scripts/eco_top.tcl flow/scripts/eco_common.tcl)

# Replaces older stamps of a stage with the new one
define stamp
rm -f $(STAMPS)/$(1)-*
mkdir -p $(STAMPS)
touch $(STAMPS)/$(1)-$(2)
endef


.PHONY: checks-own pictures maps
.PHONY: all ci ci-function ci-flow test lint model bench port-synth port-floorplan port-gp port-place port-cts port-grt \
        port-route port-final port-eco port-views port-routed port-interface \
        top-synth top-floorplan top-place top-cts top-grt top-route top-final top-eco checks-placed signoff-early clean

all: port-place top-place

# ----------------------------------------------------------------------------
# Partition flow
# ----------------------------------------------------------------------------
port-synth: $(STAMPS)/port-synth-$(PORT_SYNTH)
$(STAMPS)/port-synth-$(PORT_SYNTH):
	$(PORT) clean_synth
	$(PORT) do-yosys-canonicalize do-yosys do-1_synth
	$(call stamp,port-synth,$(PORT_SYNTH))

port-floorplan: $(STAMPS)/port-floorplan-$(PORT_FLOOR)
$(STAMPS)/port-floorplan-$(PORT_FLOOR): $(STAMPS)/port-synth-$(PORT_SYNTH)
	$(PORT) do-floorplan
	$(call stamp,port-floorplan,$(PORT_FLOOR))

port-gp: $(STAMPS)/port-gp-$(PORT_GP)
$(STAMPS)/port-gp-$(PORT_GP): $(STAMPS)/port-floorplan-$(PORT_FLOOR)
	$(PORT) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	$(call stamp,port-gp,$(PORT_GP))

port-place: $(STAMPS)/port-place-$(PORT_PLACE)
$(STAMPS)/port-place-$(PORT_PLACE): $(STAMPS)/port-gp-$(PORT_GP)
	$(PORT) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	$(call stamp,port-place,$(PORT_PLACE))

port-cts: $(STAMPS)/port-cts-$(PORT_CTS)
$(STAMPS)/port-cts-$(PORT_CTS): $(STAMPS)/port-place-$(PORT_PLACE)
	$(PORT) do-cts
	$(call stamp,port-cts,$(PORT_CTS))

# Global routing is judged on its own before the detailed router starts.
port-grt: $(STAMPS)/port-grt-$(PORT_GRT)
$(STAMPS)/port-grt-$(PORT_GRT): $(STAMPS)/port-cts-$(PORT_CTS)
	$(PORT) do-5_1_grt
	$(call stamp,port-grt,$(PORT_GRT))

port-route: $(STAMPS)/port-route-$(PORT_ROUTE)
$(STAMPS)/port-route-$(PORT_ROUTE): $(STAMPS)/port-grt-$(PORT_GRT)
	$(PORT) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	$(call stamp,port-route,$(PORT_ROUTE))

port-final: $(STAMPS)/port-final-$(PORT_FINAL)
$(STAMPS)/port-final-$(PORT_FINAL): $(STAMPS)/port-route-$(PORT_ROUTE)
	$(PORT) do-finish
	$(PORT) do-gds
	$(call stamp,port-final,$(PORT_FINAL))

# The last misses are repaired on the routed database, in a flow variant
# of its own that leaves the routed base as it is. The first pass routes
# about a fifth of the nets again, which moves the slack that it repaired,
# so a second pass repairs its result, and a third the few misses that the
# second leaves. The fourth also gives back BUFx2 to hold cells over the
# slew limit, which the third can leave. The database after the ECO is timed
# again at SS and FF in each functional mode.
# A pass that the router stops on a pin without access point (DRT-1231) is
# run again with the nets of that pin's cell routed again, up to five times.
PORT_ECO_LOGS := build/flow_port/logs/asap7/mtp_port/eco
define port_eco_pass
	rm -f $(PORT_ECO_RESULTS)/eco_rip_$(1).txt
	for attempt in 1 2 3 4 5 6; do \
	  if [ $$attempt -eq 6 ]; then exit 1; fi; \
	  if $(PORT) FLOW_VARIANT=eco RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_port.tcl RUN_LOG_NAME_STEM=eco_repair_$(1) $(3) \
	    ECO_STEP=repair ECO_SOURCE=$(CURDIR)/$(2)/6_final.odb ECO_SOURCE_SPEF=$(CURDIR)/$(2)/6_final.spef \
	    ECO_RIP_FILE=$(CURDIR)/$(PORT_ECO_RESULTS)/eco_rip_$(1).txt run; then break; fi; \
	  cell=$$(sed -n 's|^\[ERROR DRT-1231\] Pin \(.*\)/[^/]* does not have access point$$|\1|p' $(PORT_ECO_LOGS)/eco_repair_$(1).log); \
	  if [ -z "$$cell" ]; then exit 1; fi; \
	  echo "$$cell" >> $(PORT_ECO_RESULTS)/eco_rip_$(1).txt; \
	done
endef

port-eco: $(STAMPS)/port-eco-$(PORT_ECO)
$(STAMPS)/port-eco-$(PORT_ECO): $(STAMPS)/port-final-$(PORT_FINAL)
	mkdir -p $(PORT_ECO_RESULTS)
	$(call port_eco_pass,1,$(PORT_RESULTS))
	$(PORT) FLOW_VARIANT=eco do-6_report
	$(call port_eco_pass,2,$(PORT_ECO_RESULTS))
	$(PORT) FLOW_VARIANT=eco do-6_report
	$(call port_eco_pass,3,$(PORT_ECO_RESULTS))
	$(PORT) FLOW_VARIANT=eco do-6_report
	$(call port_eco_pass,4,$(PORT_ECO_RESULTS),ECO_HOLD_SLEW=1)
	for mode in func mbist; do \
	  for corner in SS FF; do \
	    $(PORT) FLOW_VARIANT=eco RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_port.tcl RUN_LOG_NAME_STEM=eco_after_$${mode}_$$corner \
	      ECO_STEP=measure ECO_LABEL=after ECO_MODE=$$mode ECO_CORNER=$$corner \
	      ECO_ODB=$(CURDIR)/$(PORT_ECO_RESULTS)/6_1_fill.odb ECO_SPEF=$(CURDIR)/$(PORT_ECO_RESULTS)/6_eco.spef run; \
	  done; \
	done
	$(PORT) FLOW_VARIANT=eco do-6_report do-gds
	$(call stamp,port-eco,$(PORT_ECO))

# Each corner's view is written in a session of its own, because with
# several corners loaded the fast view takes the slow clock-to-output.
port-views: $(STAMPS)/port-views-$(PORT_VIEW)
$(STAMPS)/port-views-$(PORT_VIEW): $(STAMPS)/port-eco-$(PORT_ECO)
	for corner in SS TT FF; do \
	  $(PORT) WORK_HOME=$(CURDIR)/build/flow_top/port RUN_SCRIPT=$(CURDIR)/flow/scripts/abstract_port.tcl \
	    RUN_LOG_NAME_STEM=abstract_$$corner ABSTRACT_CORNER=$$corner ABSTRACT_DIR=$(CURDIR)/build/flow_top/abstract \
	    PORT_ODB=$(CURDIR)/$(PORT_ECO_RESULTS)/6_final.odb PORT_SPEF=$(CURDIR)/$(PORT_ECO_RESULTS)/6_final.spef \
	    PORT_SDC=$(CURDIR)/constraints/mtp_port_flow.sdc run; \
	done
	$(call stamp,port-views,$(PORT_VIEW))

port-routed: $(STAMPS)/port-routed-$(PORT_ROUTED)
$(STAMPS)/port-routed-$(PORT_ROUTED): $(STAMPS)/port-final-$(PORT_FINAL)
	for corner in SS TT FF; do \
	  $(PORT) WORK_HOME=$(CURDIR)/build/flow_top/port RUN_SCRIPT=$(CURDIR)/flow/scripts/abstract_port.tcl \
	    RUN_LOG_NAME_STEM=routed_$$corner ABSTRACT_CORNER=$$corner ABSTRACT_DIR=$(CURDIR)/build/flow_top/routed \
	    PORT_ODB=$(CURDIR)/$(PORT_RESULTS)/6_final.odb PORT_SPEF=$(CURDIR)/$(PORT_RESULTS)/6_final.spef \
	    PORT_SDC=$(CURDIR)/constraints/mtp_port_flow.sdc run; \
	done
	$(call stamp,port-routed,$(PORT_ROUTED))

# Top synthesis and the top's early check need only the partition's ports
# and estimated arcs, so they read views of the partition after global
# placement, one Liberty view per corner, and can run before it is routed.
port-interface: $(STAMPS)/port-interface-$(PORT_FACE)
$(STAMPS)/port-interface-$(PORT_FACE): $(STAMPS)/port-gp-$(PORT_GP)
	for corner in SS TT FF; do \
	  $(PORT) WORK_HOME=$(CURDIR)/build/flow_top/port RUN_SCRIPT=$(CURDIR)/flow/scripts/abstract_port.tcl \
	    RUN_LOG_NAME_STEM=interface_$$corner ABSTRACT_CORNER=$$corner ABSTRACT_DIR=$(CURDIR)/build/flow_top/interface \
	    PORT_ODB=$(CURDIR)/$(PORT_RESULTS)/3_3_place_gp.odb PORT_SDC=$(CURDIR)/constraints/mtp_port_flow.sdc run; \
	done
	$(call stamp,port-interface,$(PORT_FACE))

# ----------------------------------------------------------------------------
# Top flow
# ----------------------------------------------------------------------------
top-synth: $(STAMPS)/top-synth-$(TOP_SYNTH)
$(STAMPS)/top-synth-$(TOP_SYNTH): $(STAMPS)/port-interface-$(PORT_FACE)
	$(TOP_ECO_FLOW) clean_synth
	$(TOP_ECO_FLOW) PORT_ABSTRACT=$(CURDIR)/build/flow_top/interface do-yosys-canonicalize do-yosys
	$(call stamp,top-synth,$(TOP_SYNTH))

# The database is made here, so it takes the routed partition's LEF.
top-floorplan: $(STAMPS)/top-floorplan-$(TOP_FLOOR)
$(STAMPS)/top-floorplan-$(TOP_FLOOR): $(STAMPS)/top-synth-$(TOP_SYNTH) $(STAMPS)/port-routed-$(PORT_ROUTED)
	$(TOP) do-1_synth do-floorplan
	$(call stamp,top-floorplan,$(TOP_FLOOR))

top-place: $(STAMPS)/top-place-$(TOP_PLACE)
$(STAMPS)/top-place-$(TOP_PLACE): $(STAMPS)/top-floorplan-$(TOP_FLOOR)
	$(TOP) do-place
	for mode in func shift mbist; do \
	  $(TOP) RUN_SCRIPT=$(CURDIR)/flow/scripts/report_place_top.tcl REPORT_MODE=$$mode RUN_LOG_NAME_STEM=report_place_$$mode run; \
	done
	$(call stamp,top-place,$(TOP_PLACE))

# Clock balance and slack are reported again with one corner loaded a
# session, as sign-off judges them.
top-cts: $(STAMPS)/top-cts-$(TOP_CTS)
$(STAMPS)/top-cts-$(TOP_CTS): $(STAMPS)/top-place-$(TOP_PLACE)
	$(TOP) do-cts
	for corner in slow fast; do \
	  $(TOP) CORNERS=$$corner RUN_SCRIPT=$(CURDIR)/flow/scripts/clock_report_top.tcl REPORT_STAGE=4_cts \
	    RUN_LOG_NAME_STEM=clock_cts_$$corner run; \
	done
	$(call stamp,top-cts,$(TOP_CTS))

# Global routing is judged on its own before the detailed router starts.
top-grt: $(STAMPS)/top-grt-$(TOP_GRT)
$(STAMPS)/top-grt-$(TOP_GRT): $(STAMPS)/top-cts-$(TOP_CTS)
	$(TOP) do-5_1_grt
	$(call stamp,top-grt,$(TOP_GRT))

top-route: $(STAMPS)/top-route-$(TOP_ROUTE)
$(STAMPS)/top-route-$(TOP_ROUTE): $(STAMPS)/top-grt-$(TOP_GRT)
	$(TOP) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	$(call stamp,top-route,$(TOP_ROUTE))

# The GDS merge takes the partition's GDS from PORT_GDS.
top-final: $(STAMPS)/top-final-$(TOP_FINAL)
$(STAMPS)/top-final-$(TOP_FINAL): $(STAMPS)/top-route-$(TOP_ROUTE)
	$(TOP) do-finish
	for corner in slow fast; do \
	  $(TOP) CORNERS=$$corner RUN_SCRIPT=$(CURDIR)/flow/scripts/clock_report_top.tcl REPORT_STAGE=6_final \
	    REPORT_SPEF=$(CURDIR)/$(TOP_RESULTS)/6_final.spef RUN_LOG_NAME_STEM=clock_final_$$corner run; \
	done
	$(TOP) do-gds
	$(call stamp,top-final,$(TOP_FINAL))

# The last misses of the top are repaired on the routed database, in a
# flow variant of its own, and the result is timed again in every mode at
# SS and FF.
# The partition's ECO is done by then, so the top's takes 11 threads and
# leaves the rest to the partition's sign-off.
TOP_ECO_CORES := 11
top-eco: $(STAMPS)/top-eco-$(TOP_ECO)
$(STAMPS)/top-eco-$(TOP_ECO): $(STAMPS)/top-final-$(TOP_FINAL) $(STAMPS)/port-views-$(PORT_VIEW)
	$(TOP_ECO_FLOW) FLOW_VARIANT=eco NUM_CORES=$(TOP_ECO_CORES) RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_top.tcl RUN_LOG_NAME_STEM=eco_repair \
	  ECO_STEP=repair ECO_SOURCE=$(CURDIR)/$(TOP_RESULTS)/6_final.odb ECO_SOURCE_SPEF=$(CURDIR)/$(TOP_RESULTS)/6_final.spef run
	for mode in func mbist shift; do \
	  for corner in SS FF; do \
	    $(TOP_ECO_FLOW) FLOW_VARIANT=eco RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_top.tcl RUN_LOG_NAME_STEM=eco_after_$${mode}_$$corner \
	      ECO_STEP=measure ECO_MODE=$$mode ECO_CORNER=$$corner \
	      ECO_ODB=$(CURDIR)/$(TOP_ECO_RESULTS)/6_1_fill.odb ECO_SPEF=$(CURDIR)/$(TOP_ECO_RESULTS)/6_eco.spef run; \
	  done; \
	done
	$(TOP_ECO_FLOW) FLOW_VARIANT=eco do-6_report
	cp $(TOP_ECO_RESULTS)/6_1_fill.sdc $(TOP_ECO_RESULTS)/6_final.sdc
	for corner in slow fast; do \
	  $(TOP_ECO_FLOW) FLOW_VARIANT=eco CORNERS=$$corner RUN_SCRIPT=$(CURDIR)/flow/scripts/clock_report_top.tcl REPORT_STAGE=6_final \
	    REPORT_SPEF=$(CURDIR)/$(TOP_ECO_RESULTS)/6_final.spef RUN_LOG_NAME_STEM=clock_final_$$corner run; \
	done
	$(TOP_ECO_FLOW) FLOW_VARIANT=eco do-gds
	$(call stamp,top-eco,$(TOP_ECO))

# Scan and MBIST maps of the assembled design, for chip integration
maps: top-eco
	MAP_DIR=build/views MAP_TOP_ODB=$(TOP_ECO_RESULTS)/6_final.odb MAP_PORT_ODB=$(PORT_ECO_RESULTS)/6_final.odb \
	  MAP_PORT_CHAINS=build/flow_port/reports/asap7/mtp_port/base/scan_chains.txt \
	  MAP_TOP_CHAINS=build/flow_top/reports/asap7/mtp_top/base/scan_chains_top.txt \
	  openroad -no_init -no_splash -exit flow/scripts/maps.tcl

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
lint:
	verilator --lint-only -Wall -Wno-fatal --top-module mtp_top $(RTL) tb/models/*.sv

model:
	model/run.sh

bench:
	signoff run signoff/mtp_top.toml --only lock,design,bench --out build/signoff/bench

# CI takes the partition through global placement only. Halos need legal
# positions, so they are judged on the final database in make signoff.
# Each bad case must fail on the check it was made for.
checks-placed: port-gp
	CHECK_DB=$(PORT_RESULTS)/3_3_place_gp.odb CHECK_SETTINGS=flow/mtp_port/config.mk CHECK_STAGE=global \
	  openroad -exit -no_init -threads 4 scripts/check_floorplan.tcl
	! CHECK_PENDING=/dev/null CHECK_DB=$(PORT_RESULTS)/3_3_place_gp.odb CHECK_SETTINGS=tests/cases/check_floorplan_wrong_side.mk CHECK_STAGE=global \
	  openroad -exit -no_init -threads 4 scripts/check_floorplan.tcl > build/check_floorplan_bad.log
	grep '^FAIL sides in settings' build/check_floorplan_bad.log
	! CHECK_PENDING=/dev/null CHECK_DB=$(PORT_RESULTS)/3_3_place_gp.odb CHECK_SETTINGS=tests/cases/check_floorplan_wrong_outline.mk CHECK_STAGE=global \
	  openroad -exit -no_init -threads 2 scripts/check_floorplan.tcl > build/check_floorplan_wrong_outline.log
	grep '^FAIL outline settings' build/check_floorplan_wrong_outline.log
	CHECK_DB=$(PORT_RESULTS)/3_3_place_gp.odb CHECK_DB_OUT=build/check_floorplan_overfull.odb \
	  openroad -exit -no_init -threads 2 tests/cases/check_floorplan_overfull.tcl
	! CHECK_PENDING=/dev/null CHECK_DB=build/check_floorplan_overfull.odb CHECK_SETTINGS=flow/mtp_port/config.mk CHECK_STAGE=global \
	  openroad -exit -no_init -threads 2 scripts/check_floorplan.tcl > build/check_floorplan_overfull.log
	grep '^FAIL utilization' build/check_floorplan_overfull.log
	CHECK_DB=$(PORT_RESULTS)/3_3_place_gp.odb CHECK_DB_OUT=build/check_floorplan_between_stages.odb \
	  openroad -exit -no_init -threads 2 tests/cases/check_floorplan_between_stages.tcl
	! CHECK_PENDING=/dev/null CHECK_DB=build/check_floorplan_between_stages.odb CHECK_SETTINGS=flow/mtp_port/config.mk \
	  openroad -exit -no_init -threads 2 scripts/check_floorplan.tcl > build/check_floorplan_between_stages.log
	grep '^FAIL stage' build/check_floorplan_between_stages.log
	! $(PORT) WORK_HOME=$(CURDIR)/build/flow_top/port RUN_SCRIPT=$(CURDIR)/flow/scripts/abstract_port.tcl \
	  RUN_LOG_NAME_STEM=abstract_uneven_derate ABSTRACT_CORNER=SS ABSTRACT_DIR=$(CURDIR)/build/abstract_uneven_derate \
	  PORT_ODB=$(CURDIR)/$(PORT_RESULTS)/3_3_place_gp.odb PORT_SDC=$(CURDIR)/tests/cases/abstract_port_uneven_derate.sdc \
	  run > build/abstract_uneven_derate.log 2>&1
	grep 'the top would time .* optimistically on this view' build/abstract_uneven_derate.log

# The top's early check times the partition's paths through the views of
# port-interface.
signoff-early: port-gp top-synth
	signoff run signoff/mtp_port.toml --early $(PORT_RESULTS)/3_3_place_gp.odb
	signoff run signoff/mtp_top.toml --early $(TOP_RESULTS)/1_2_yosys.v -D port_views=build/flow_top/interface

# Own sign-off scripts on the placed databases
checks-own: port-place top-place
	SRAM_DB=$(PORT_RESULTS)/3_place.odb openroad -no_splash -exit scripts/sram_slack.tcl
	VT_DESIGN=$(PORT_RESULTS)/3_place.odb openroad -no_splash -exit scripts/vt_share.tcl
	VT_DESIGN=$(TOP_RESULTS)/3_place.odb openroad -no_splash -exit scripts/vt_share.tcl
	scripts/scan_shift $(PORT_RESULTS)/3_place.odb
	scripts/mbist_netlist
	scripts/reset_xcheck --synth

pictures: port-eco top-eco
	mkdir -p runs
	openroad -python -exit flow/scripts/picture.py $(PORT_ECO_RESULTS)/6_final.odb runs/mtp_port_place.png 400
	openroad -python -exit flow/scripts/picture.py $(TOP_ECO_RESULTS)/6_final.odb runs/mtp_top_place.png 1400

# The landing checks: function, mutants and coverage at both levels beside
# the partition through global placement with its floorplan checks, the top
# synthesized on views of that partition, and the early constraint checks of
# both levels. The two halves run side by side.
ci test:
	$(MAKE) -j 2 ci-function ci-flow

ci-function:
	signoff run signoff/mtp_top.toml -j 6 --only lock,design,bench,mutants,coverage --out build/signoff/ci_top
	signoff run signoff/mtp_port.toml -j 6 --only lock,design,bench --out build/signoff/ci_port

ci-flow:
	$(MAKE) checks-placed
	$(MAKE) signoff-early

clean:
	rm -rf build/*

include signoff.mk
include handoff.mk
include bench_rate.mk
