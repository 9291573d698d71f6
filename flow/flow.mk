# ------------------------------------------------------------------
# flow.mk  Synthesis to layout stages with content stamps
# ------------------------------------------------------------------

FLOW_DIR    ?= flow
DESIGN_JSON ?= design.json
BUILD_DIR   ?= build/barite_psr
SDC_FILE    ?= constraints/func.sdc
FLOW_JOBS   ?= 8

OPENROAD ?= openroad
YOSYS    ?= yosys
PYTHON_EXE ?= python3

json_list = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1])).get(sys.argv[2]) or []))' $(DESIGN_JSON) $(1))
RTL_FILES   = $(call json_list,files)
RTL_INCLUDE = $(call json_list,inc)
RTL_TOP     = $(shell python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["top"])' $(DESIGN_JSON))

STAMPS = $(BUILD_DIR)/stamps
LOGS   = $(BUILD_DIR)/logs

FLOW_COMMON = $(FLOW_DIR)/settings.tcl $(FLOW_DIR)/common.tcl $(FLOW_DIR)/wire_rc.tcl $(FLOW_DIR)/layer_rc.tcl $(FLOW_DIR)/flow.mk $(FLOW_DIR)/layout_image.py
CONSTRAINTS = $(SDC_FILE) $(wildcard constraints/*.sdc)

FLOW_THREADS = $(FLOW_JOBS)
export BUILD_DIR SDC_FILE FLOW_THREADS

# A stage that fails leaves no checkpoint behind
.DELETE_ON_ERROR:

# A stage runs again only when the content of its inputs changes. Each stamp
# holds their hashes and is rewritten only when they differ.
define stamp
	@mkdir -p $(STAMPS)
	@sha256sum $(1) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

OPENROAD_RUN = $(OPENROAD) -exit -no_init -no_splash -threads $(FLOW_JOBS)

# ------------------------------------------------------------------
# Stages
# ------------------------------------------------------------------

.PHONY: synth synth-units floorplan scan pdn place cts groute route eco finish flow-clean check-floorplan FORCE

synth:     $(BUILD_DIR)/1_synth.v
floorplan: $(BUILD_DIR)/2_floorplan.odb
scan:      $(BUILD_DIR)/3_scan.odb
pdn:       $(BUILD_DIR)/4_pdn.odb
place:     $(BUILD_DIR)/5_place.odb
cts:       $(BUILD_DIR)/6_cts.odb
groute:    $(BUILD_DIR)/7_groute.odb
route:     $(BUILD_DIR)/7_route.odb
eco:       $(BUILD_DIR)/7_eco.odb
finish:    $(BUILD_DIR)/8_final.gds

$(STAMPS)/synth.sha: FORCE
	$(call stamp,$(DESIGN_JSON) $(RTL_FILES) $(FLOW_DIR)/synth.tcl $(FLOW_DIR)/abc_delay.script $(FLOW_DIR)/settings.tcl)

$(BUILD_DIR)/1_synth.v: $(STAMPS)/synth.sha
	@mkdir -p $(LOGS)
	RTL_FILES="$(RTL_FILES)" RTL_INCLUDE="$(RTL_INCLUDE)" RTL_TOP=$(RTL_TOP) \
	    $(YOSYS) -c $(FLOW_DIR)/synth.tcl > $(LOGS)/1_synth.log 2>&1 || (tail -20 $(LOGS)/1_synth.log; exit 1)

synth-units: $(STAMPS)/synth.sha
	@mkdir -p $(LOGS)
	UNIT_REPORT=1 RTL_FILES="$(RTL_FILES)" RTL_INCLUDE="$(RTL_INCLUDE)" RTL_TOP=$(RTL_TOP) \
	    $(YOSYS) -c $(FLOW_DIR)/synth.tcl > $(LOGS)/1_synth_units.log 2>&1 || (tail -20 $(LOGS)/1_synth_units.log; exit 1)
	python3 $(FLOW_DIR)/unit_cells.py $(BUILD_DIR)/reports/synth_units.json | tee $(BUILD_DIR)/reports/synth_units.txt

# Stage: name, input, script, further inputs, output
define openroad_stage
$(STAMPS)/$(1).sha: $(2) FORCE
	$$(call stamp,$(2) $(FLOW_DIR)/$(3) $(FLOW_COMMON) $(CONSTRAINTS) $(4))

$(BUILD_DIR)/$(5): $(STAMPS)/$(1).sha
	@mkdir -p $(LOGS)
	$(OPENROAD_RUN) $(FLOW_DIR)/$(3) > $(LOGS)/$(basename $(5)).log 2>&1 || (tail -30 $(LOGS)/$(basename $(5)).log; exit 1)
	$(PYTHON_EXE) $(FLOW_DIR)/layout_image.py $(BUILD_DIR)/$(basename $(5)).def $(BUILD_DIR)/reports/$(basename $(5)).png 2> /dev/null
endef

$(eval $(call openroad_stage,floorplan,$(BUILD_DIR)/1_synth.v,floorplan.tcl,,2_floorplan.odb))
$(eval $(call openroad_stage,scan,$(BUILD_DIR)/2_floorplan.odb,scan.tcl,,3_scan.odb))
$(eval $(call openroad_stage,pdn,$(BUILD_DIR)/3_scan.odb,pdn.tcl,,4_pdn.odb))
$(eval $(call openroad_stage,place,$(BUILD_DIR)/4_pdn.odb,place.tcl,$(FLOW_DIR)/scan.tcl $(FLOW_DIR)/spares.tcl,5_place.odb))
$(eval $(call openroad_stage,cts,$(BUILD_DIR)/5_place.odb,cts.tcl,$(FLOW_DIR)/clock_groups.tcl,6_cts.odb))
$(eval $(call openroad_stage,groute,$(BUILD_DIR)/6_cts.odb,groute.tcl,,7_groute.odb))
$(eval $(call openroad_stage,route,$(BUILD_DIR)/7_groute.odb,route.tcl,,7_route.odb))

# The routed database is extracted in a session of its own, since extraction
# drops the router's patches from the database in memory.
$(STAMPS)/extract_route.sha: $(BUILD_DIR)/7_route.odb FORCE
	$(call stamp,$(BUILD_DIR)/7_route.odb $(FLOW_DIR)/extract.tcl $(FLOW_COMMON))

$(BUILD_DIR)/7_route.spef: $(STAMPS)/extract_route.sha
	@mkdir -p $(LOGS)
	EXTRACT_STAGE=7_route $(OPENROAD_RUN) $(FLOW_DIR)/extract.tcl > $(LOGS)/7_route_extract.log 2>&1 || (tail -30 $(LOGS)/7_route_extract.log; exit 1)

$(eval $(call openroad_stage,eco,$(BUILD_DIR)/7_route.spef,eco.tcl,$(BUILD_DIR)/7_route.odb $(FLOW_DIR)/extract.tcl $(FLOW_DIR)/clock_groups.tcl,7_eco.odb))
$(eval $(call openroad_stage,finish,$(BUILD_DIR)/7_eco.odb,finish.tcl,$(FLOW_DIR)/extract.tcl $(FLOW_DIR)/clock_groups.tcl,8_final.odb))

$(STAMPS)/gds.sha: $(BUILD_DIR)/8_final.odb FORCE
	$(call stamp,$(BUILD_DIR)/8_final.def $(FLOW_DIR)/klayout_gds.py)

$(BUILD_DIR)/8_final.gds: $(STAMPS)/gds.sha
	$(PYTHON_EXE) $(FLOW_DIR)/klayout_gds.py $(BUILD_DIR)/8_final.def $@ > $(LOGS)/8_gds.log 2>&1 || (tail -20 $(LOGS)/8_gds.log; exit 1)

# ------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------

check-floorplan: $(BUILD_DIR)/5_place.odb
	FLOORPLAN_ODB=$(BUILD_DIR)/5_place.odb $(OPENROAD) -exit -no_init -no_splash scripts/check_floorplan.tcl

flow-clean:
	rm -rf $(BUILD_DIR)

FORCE:
