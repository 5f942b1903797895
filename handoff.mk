# ============================================================================
# handoff.mk : hand-off views of both levels for chip integration
# ============================================================================

.PHONY: handoff handoff-pack

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------
# The normal build by default. Each can name the folders of an earlier run,
# so that its results are packed again without a rebuild.
HANDOFF_DIR          ?= build/handoff
HANDOFF_LOGS         ?= build/checks/handoff
HANDOFF_PORT_RESULTS ?= $(PORT_ECO_RESULTS)
HANDOFF_TOP_RESULTS  ?= $(TOP_ECO_RESULTS)
HANDOFF_VIEWS        ?= build/flow_top/abstract
HANDOFF_PORT_SIGNOFF ?= $(SIGNOFF_PORT)
HANDOFF_TOP_SIGNOFF  ?= $(SIGNOFF_TOP)
HANDOFF_MAPS         ?= build/views
HANDOFF_FLAT_TIMING  ?= build/checks/flat_timing
HANDOFF_CONSTRAINTS  ?= constraints

# Run names in the manifest, by default the flow folder of each level
HANDOFF_PORT_RUN ?= $(or $(notdir $(realpath $(HANDOFF_PORT_RESULTS)/../../../..)),mtp_port)
HANDOFF_TOP_RUN  ?= $(or $(notdir $(realpath $(HANDOFF_TOP_RESULTS)/../../../..)),mtp_top)

HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES   := func shift mbist
HANDOFF_CHAINS  := 136
HANDOFF_MACROS  := 128

HANDOFF_PORT_SOURCES = $(HANDOFF_PORT_RESULTS)/6_final.gds $(HANDOFF_PORT_RESULTS)/6_final.odb \
  $(HANDOFF_VIEWS)/mtp_port.lef $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_VIEWS)/mtp_port_$(corner).lib) \
  $(addprefix $(HANDOFF_PORT_SIGNOFF)/,report.json layout/final.v layout/final.odb \
    $(foreach corner,$(HANDOFF_CORNERS),parasitics/$(corner).spef) \
    $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),timing/$(mode)/$(corner)/effective.sdc))) \
  $(HANDOFF_CONSTRAINTS)/mtp_port_common.sdc $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_CONSTRAINTS)/mtp_port_$(mode).sdc)

HANDOFF_TOP_SOURCES = $(HANDOFF_TOP_RESULTS)/6_final.gds $(HANDOFF_TOP_RESULTS)/6_final.odb \
  $(addprefix $(HANDOFF_TOP_SIGNOFF)/,report.json layout/final.v layout/final.odb \
    $(foreach corner,$(HANDOFF_CORNERS),parasitics/$(corner).spef) \
    $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),timing/$(mode)/$(corner)/effective.sdc))) \
  $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_CONSTRAINTS)/mtp_top_$(mode).sdc)

HANDOFF_MAP_FILES  = mtp_scan_map.csv mtp_mbist_map.csv mtp_port_scan_order.txt mtp_top_scan_order.txt
HANDOFF_FLAT_FILES = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,SS FF,$(foreach check,setup hold,$(mode)_$(corner)_$(check).rpt)))

HANDOFF_SOURCES = $(HANDOFF_PORT_SOURCES) $(HANDOFF_TOP_SOURCES) $(addprefix $(HANDOFF_MAPS)/,$(HANDOFF_MAP_FILES)) \
  $(addprefix $(HANDOFF_FLAT_TIMING)/,$(HANDOFF_FLAT_FILES) excerpts/summary.txt)

# ----------------------------------------------------------------------------
# Steps
# ----------------------------------------------------------------------------
# The file must be one that the sign-off run read, found by its hash among
# the run's recorded inputs.
define handoff_judged
sha=$$(sha256sum < $(1) | cut -d' ' -f1); \
grep -q "\"$$sha\"" $(2)/report.json || { echo "handoff: $(1) is not the file that $(2) judged"; exit 1; }
endef

# Copies one view and notes its run and source for the manifest
define handoff_copy
cp $(1) $(HANDOFF_DIR)/$(2); \
printf '%s\t%s\t%s\n' $(2) $(3) $$(realpath $(1)) >> $(HANDOFF_LOGS)/index
endef

define handoff_sdc
for mode in $(HANDOFF_MODES); do \
  HANDOFF_LEVEL=$(1) HANDOFF_MODE=$$mode HANDOFF_LAYOUT=$(2) HANDOFF_VIEWS=$(HANDOFF_VIEWS) \
  HANDOFF_CONSTRAINTS=$(HANDOFF_CONSTRAINTS) HANDOFF_SDC=$(HANDOFF_DIR)/$(1)/$(1)_$$mode.sdc \
    openroad -no_init -no_splash -exit -threads 1 flow/scripts/handoff_sdc.tcl > $(HANDOFF_LOGS)/$(1)_$$mode.log 2>&1 \
    || { grep -A2 '^handoff:\|^Error' $(HANDOFF_LOGS)/$(1)_$$mode.log; echo "handoff: SDC of $(1) $$mode failed"; exit 1; }; \
  grep '^handoff:' $(HANDOFF_LOGS)/$(1)_$$mode.log; \
  printf '%s\t%s\t%s\n' $(1)/$(1)_$$mode.sdc $(3)/sdc $$(realpath $(HANDOFF_CONSTRAINTS)/$(1)_$$mode.sdc) >> $(HANDOFF_LOGS)/index; \
done
endef

# Every chain with its ports, length and end flops, and every macro with
# its partition, instance, type and fail bit, each exactly once.
handoff_scan_check  = NR == 1 { for (i = 1; i <= NF; i++) at[$$i] = i; split("chain scan_in scan_out flops first_flop last_flop", need, " "); \
  for (k in need) if (!(need[k] in at)) { print "handoff: " FILENAME " has no column " need[k]; bad = 1 }; next } \
  { rows++; seen[$$at["chain"]]++; if ($$at["flops"] < 1 || $$at["first_flop"] == "" || $$at["last_flop"] == "" || $$at["scan_in"] == "") { print "handoff: chain " $$at["chain"] " is incomplete"; bad = 1 } } \
  END { for (c = 0; c < $(HANDOFF_CHAINS); c++) if (seen[c] != 1) { print "handoff: chain " c " is listed " seen[c] + 0 " times"; bad = 1 } \
  if (rows != $(HANDOFF_CHAINS)) { print "handoff: " rows " chains, not $(HANDOFF_CHAINS)"; bad = 1 } exit bad }
handoff_mbist_check = NR == 1 { for (i = 1; i <= NF; i++) at[$$i] = i; split("partition macro_instance master fail_bit", need, " "); \
  for (k in need) if (!(need[k] in at)) { print "handoff: " FILENAME " has no column " need[k]; bad = 1 }; next } \
  { rows++; seen[$$at["partition"] "/" $$at["fail_bit"]]++; if ($$at["macro_instance"] == "" || $$at["master"] == "") { print "handoff: macro row " NR " is incomplete"; bad = 1 } } \
  END { for (p = 0; p < 8; p++) for (b = 0; b < 16; b++) if (seen[p "/" b] != 1) { print "handoff: partition " p " fail bit " b " is listed " seen[p "/" b] + 0 " times"; bad = 1 } \
  if (rows != $(HANDOFF_MACROS)) { print "handoff: " rows " macros, not $(HANDOFF_MACROS)"; bad = 1 } exit bad }

define handoff_pack
# Sources and tools
missing=0; \
for file in $(HANDOFF_SOURCES); do \
  if [[ ! -s $$file ]]; then echo "handoff: missing $$file"; missing=1; fi; \
done; \
for tool in openroad python3 sha256sum; do \
  command -v $$tool > /dev/null || { echo "handoff: $$tool is not on PATH"; missing=1; }; \
done; \
python3 -c "import klayout.db" 2> /dev/null || { echo "handoff: python3 cannot import klayout.db"; missing=1; }; \
if (( missing )); then echo "handoff: FAIL, nothing packed"; exit 1; fi

# Same database, views and partition run throughout
$(call handoff_judged,$(HANDOFF_PORT_RESULTS)/6_final.odb,$(HANDOFF_PORT_SIGNOFF))
$(call handoff_judged,$(HANDOFF_PORT_RESULTS)/6_final.gds,$(HANDOFF_PORT_SIGNOFF))
$(call handoff_judged,$(HANDOFF_TOP_RESULTS)/6_final.odb,$(HANDOFF_TOP_SIGNOFF))
$(call handoff_judged,$(HANDOFF_TOP_RESULTS)/6_final.gds,$(HANDOFF_TOP_SIGNOFF))
$(call handoff_judged,$(HANDOFF_PORT_RESULTS)/6_final.gds,$(HANDOFF_TOP_SIGNOFF))
$(call handoff_judged,$(HANDOFF_PORT_SIGNOFF)/report.json,$(HANDOFF_TOP_SIGNOFF))
$(foreach view,mtp_port.lef $(foreach corner,$(HANDOFF_CORNERS),mtp_port_$(corner).lib),$(call handoff_judged,$(HANDOFF_VIEWS)/$(view),$(HANDOFF_TOP_SIGNOFF));)
awk -F, '$(handoff_scan_check)' $(HANDOFF_MAPS)/mtp_scan_map.csv
awk -F, '$(handoff_mbist_check)' $(HANDOFF_MAPS)/mtp_mbist_map.csv

rm -rf $(HANDOFF_DIR) $(HANDOFF_LOGS)
mkdir -p $(addprefix $(HANDOFF_DIR)/,mtp_port mtp_top maps flat_timing) $(HANDOFF_LOGS)

# Partition
$(call handoff_copy,$(HANDOFF_PORT_RESULTS)/6_final.gds,mtp_port/mtp_port.gds,$(HANDOFF_PORT_RUN))
$(call handoff_copy,$(HANDOFF_VIEWS)/mtp_port.lef,mtp_port/mtp_port.lef,$(HANDOFF_PORT_RUN)/views)
$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_copy,$(HANDOFF_VIEWS)/mtp_port_$(corner).lib,mtp_port/mtp_port_$(corner).lib,$(HANDOFF_PORT_RUN)/views);)
$(call handoff_copy,$(HANDOFF_PORT_SIGNOFF)/layout/final.v,mtp_port/mtp_port.v,$(HANDOFF_PORT_RUN)/signoff)
$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_copy,$(HANDOFF_PORT_SIGNOFF)/parasitics/$(corner).spef,mtp_port/mtp_port_$(corner).spef,$(HANDOFF_PORT_RUN)/signoff);)

# Top with the eight partitions
$(call handoff_copy,$(HANDOFF_TOP_RESULTS)/6_final.gds,mtp_top/mtp_top.gds,$(HANDOFF_TOP_RUN))
$(call handoff_copy,$(HANDOFF_TOP_SIGNOFF)/layout/final.v,mtp_top/mtp_top.v,$(HANDOFF_TOP_RUN)/signoff)
$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_copy,$(HANDOFF_TOP_SIGNOFF)/parasitics/$(corner).spef,mtp_top/mtp_top_$(corner).spef,$(HANDOFF_TOP_RUN)/signoff);)
python3 flow/scripts/handoff_gds.py $(HANDOFF_DIR)/mtp_top/mtp_top.gds $(HANDOFF_DIR)/mtp_port/mtp_port.gds

# Maps and flat timing
$(foreach file,$(HANDOFF_MAP_FILES),$(call handoff_copy,$(HANDOFF_MAPS)/$(file),maps/$(file),maps);)
$(foreach file,$(HANDOFF_FLAT_FILES) excerpts/summary.txt,$(call handoff_copy,$(HANDOFF_FLAT_TIMING)/$(file),flat_timing/$(notdir $(file)),flat_timing);)

# Constraints by mode, one session each
$(call handoff_sdc,mtp_port,$(HANDOFF_PORT_SIGNOFF),$(HANDOFF_PORT_RUN))
$(call handoff_sdc,mtp_top,$(HANDOFF_TOP_SIGNOFF),$(HANDOFF_TOP_RUN))

# Manifest
verdict() { python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["verdict"])' $$1/report.json; }; \
{ \
  echo "Pisolite-MTP hand-off, packed $$(date -u '+%Y-%m-%d %H:%M UTC')"; \
  echo; \
  echo "Runs"; \
  printf '  %-22s %s\n' \
    $(HANDOFF_PORT_RUN) "mtp_port flow results in $$(realpath $(HANDOFF_PORT_RESULTS))" \
    $(HANDOFF_PORT_RUN)/views "mtp_port LEF and Liberty (make port-views) in $$(realpath $(HANDOFF_VIEWS))" \
    $(HANDOFF_PORT_RUN)/signoff "signoff run on that database, $$(verdict $(HANDOFF_PORT_SIGNOFF)), in $$(realpath $(HANDOFF_PORT_SIGNOFF))" \
    $(HANDOFF_PORT_RUN)/sdc "write_sdc on the sign-off layout (flow/scripts/handoff_sdc.tcl), same constraints as sign-off" \
    $(HANDOFF_TOP_RUN) "mtp_top flow results in $$(realpath $(HANDOFF_TOP_RESULTS))" \
    $(HANDOFF_TOP_RUN)/signoff "signoff run on that database, $$(verdict $(HANDOFF_TOP_SIGNOFF)), in $$(realpath $(HANDOFF_TOP_SIGNOFF))" \
    $(HANDOFF_TOP_RUN)/sdc "write_sdc on the sign-off layout (flow/scripts/handoff_sdc.tcl), same constraints as sign-off" \
    maps "make maps in $$(realpath $(HANDOFF_MAPS)), which records no hash of its inputs" \
    flat_timing "scripts/flat_timing.tcl, $$(tail -n 1 $(HANDOFF_FLAT_TIMING)/excerpts/summary.txt), in $$(realpath $(HANDOFF_FLAT_TIMING)), which records no hash of its inputs"; \
  echo; \
  echo "The GDS, the databases, the partition views and the partition's sign-off run were found by sha256 among the"; \
  echo "inputs that the sign-off runs recorded."; \
  echo; \
  printf '%-34s %10s  %-64s  %-22s %s\n' File Bytes SHA-256 Run Source; \
  while IFS=$$'\t' read -r file run source; do \
    printf '%-34s %10s  %-64s  %-22s %s\n' $$file $$(stat -c %s $(HANDOFF_DIR)/$$file) \
      $$(sha256sum < $(HANDOFF_DIR)/$$file | cut -d' ' -f1) $$run $$source; \
  done < $(HANDOFF_LOGS)/index; \
} > $(HANDOFF_DIR)/MANIFEST.txt
echo "handoff: $$(wc -l < $(HANDOFF_LOGS)/index) files in $(HANDOFF_DIR), listed in $(HANDOFF_DIR)/MANIFEST.txt"
endef

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
# make handoff builds every source first. make handoff-pack packs the
# results that are there, and fails on the first one missing.
handoff: port-views top-final maps signoff
	$(handoff_pack)

handoff-pack:
	$(handoff_pack)
