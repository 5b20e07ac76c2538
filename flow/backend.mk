BACKEND_COMMON := $(FLOW_COMMON) flow/backend.tcl
FINAL_STEM := $(FLOW_BUILD)/final
CHECK_BUILD := build/backend-checks

# Each view session loads one corner, so SS and FF run one after the other.
define backend_views
	BARV_BUILD_DIR=$(FLOW_BUILD) BARV_VIEW_STEM=$(1) BARV_VIEW_CORNER=SS $(OPENROAD_RUN) flow/views.tcl > $(1).views_ss.log 2>&1 || (tail -20 $(1).views_ss.log; exit 1)
	BARV_BUILD_DIR=$(FLOW_BUILD) BARV_VIEW_STEM=$(1) BARV_VIEW_CORNER=FF $(OPENROAD_RUN) flow/views.tcl > $(1).views_ff.log 2>&1 || (tail -20 $(1).views_ff.log; exit 1)
	@! grep -E "\[ERROR" $(1).views_ss.log $(1).views_ff.log
endef

# stages
$(FLOW_BUILD)/9_stitch.odb: $(call flow_hash,flow/scan_stitch.tcl $(BACKEND_COMMON) $(FLOW_BUILD)/7_place.odb)
	$(call flow_openroad,scan_stitch)

$(FLOW_BUILD)/10_cts.odb: $(call flow_hash,flow/cts.tcl $(BACKEND_COMMON) $(FLOW_BUILD)/9_stitch.odb)
	$(call flow_openroad,cts)

$(FLOW_BUILD)/11_groute.odb: $(call flow_hash,flow/global_route.tcl $(BACKEND_COMMON) $(FLOW_BUILD)/10_cts.odb)
	$(call flow_openroad,global_route)

$(FLOW_BUILD)/11_route.odb: $(call flow_hash,flow/route.tcl $(BACKEND_COMMON) $(FLOW_BUILD)/11_groute.odb)
	$(call flow_openroad,route)

$(FLOW_BUILD)/12_finish.odb: $(call flow_hash,flow/finish.tcl $(BACKEND_COMMON) $(FLOW_BUILD)/11_route.odb)
	$(call flow_openroad,finish)

$(FLOW_BUILD)/12_finish.ff.spef: $(call flow_hash,flow/views.tcl $(BACKEND_COMMON) $(FLOW_BUILD)/12_finish.odb)
	$(call backend_views,$(FLOW_BUILD)/12_finish)

$(FLOW_BUILD)/13_eco.odb: $(call flow_hash,flow/eco.tcl flow/port_clock.tcl $(BACKEND_COMMON) $(FLOW_BUILD)/12_finish.odb $(FLOW_BUILD)/12_finish.ff.spef)
	$(call flow_openroad,eco)

$(FINAL_STEM).odb: $(call flow_hash,flow/eco_route.tcl $(BACKEND_COMMON) $(FLOW_BUILD)/13_eco.odb)
	$(call flow_openroad,eco_route)

$(FINAL_STEM).ff.spef: $(call flow_hash,flow/views.tcl $(BACKEND_COMMON) $(FINAL_STEM).odb)
	$(call backend_views,$(FINAL_STEM))

define backend_gds
	klayout -zz -r flow/gds.py -rd def_file=$(1).def -rd gds_file=$(1).gds -rd top=barv > $(1).gds.log 2>&1 || (tail -20 $(1).gds.log; exit 1)
endef

$(FINAL_STEM).gds: $(call flow_hash,flow/gds.py $(FINAL_STEM).odb)
	$(call backend_gds,$(FINAL_STEM))

# the routed database ahead of the ECO, for an early sign-off run with -D stem=12_finish
$(FLOW_BUILD)/12_finish.gds: $(call flow_hash,flow/gds.py $(FLOW_BUILD)/12_finish.odb)
	$(call backend_gds,$(FLOW_BUILD)/12_finish)

# views written along with the database or the FF views
$(FINAL_STEM).v: $(FINAL_STEM).odb
	@test -f $@

$(FINAL_STEM).ss.spef $(FINAL_STEM).ss.lib $(FINAL_STEM).ff.lib: $(FINAL_STEM).ff.spef
	@test -f $@

$(FINAL_STEM).lef: $(call flow_hash,flow/abstract.tcl flow/settings.tcl $(FINAL_STEM).odb)
	BARV_VIEW_STEM=$(FINAL_STEM) $(OPENROAD_RUN) flow/abstract.tcl > $(FINAL_STEM).abstract.log 2>&1 || (tail -20 $(FINAL_STEM).abstract.log; exit 1)

# The SDC picks its mode when it is read, so each mode has a session of its own.
FINAL_SDC := $(foreach mode,func mbist shift,$(FINAL_STEM).$(mode).sdc)
$(FINAL_SDC): $(FINAL_STEM).%.sdc: $(call flow_hash,flow/sdc.tcl $(BACKEND_COMMON) $(FINAL_STEM).odb $(FINAL_STEM).ss.spef $(FINAL_STEM).ff.spef)
	BARV_VIEW_STEM=$(FINAL_STEM) BARV_VIEW_MODE=$* $(OPENROAD_RUN) flow/sdc.tcl > $@.log 2>&1 || (tail -20 $@.log; exit 1)
	@! grep -E "STA-0(3[0-9][0-9]|4[0-9][0-9]).*not found|\[ERROR" $@.log

define pin_order
	BARV_PIN_ODB=$(1).odb BARV_PIN_TABLE=$(1).pins.txt $(OPENROAD_RUN) scripts/pin_order.tcl > $(1).pins.log 2>&1 || (tail -20 $(1).pins.log; exit 1)
endef

$(FINAL_STEM).pins.txt: $(call flow_hash,scripts/pin_order.tcl $(FINAL_STEM).odb)
	$(call pin_order,$(FINAL_STEM))

$(FLOW_BUILD)/12_finish.pins.txt: $(call flow_hash,scripts/pin_order.tcl $(FLOW_BUILD)/12_finish.odb)
	$(call pin_order,$(FLOW_BUILD)/12_finish)

# targets
.PHONY: stitch cts global-route route finish finish-gds eco views gds handoff checks check-faults
stitch: $(FLOW_BUILD)/9_stitch.odb
cts: $(FLOW_BUILD)/10_cts.odb
global-route: $(FLOW_BUILD)/11_groute.odb
route: $(FLOW_BUILD)/11_route.odb
finish: $(FLOW_BUILD)/12_finish.odb
finish-gds: $(FLOW_BUILD)/12_finish.gds $(FLOW_BUILD)/12_finish.ff.spef $(FLOW_BUILD)/12_finish.pins.txt
eco: $(FINAL_STEM).odb
views: $(FINAL_STEM).ff.spef
gds: $(FINAL_STEM).gds

HANDOFF := $(addprefix $(FINAL_STEM),.gds .lef .ss.lib .ff.lib .v .ss.spef .ff.spef .func.sdc .mbist.sdc .shift.sdc .pins.txt)
handoff: $(HANDOFF)

# project checks
# They judge the hand-off set, or another routed stem given as CHECK_STEM=build/barv/12_finish.
CHECK_STEM ?= $(FINAL_STEM)
# Each prints one line "CHECK name value limit PASS|FAIL" and exits non-zero on a failure.
OPENROAD_CHECK = openroad -exit -no_init -threads 4

.PHONY: check-chains check-scan-shift check-xcheck check-slvt check-utilization check-port-skew check-idle-ratio check-collar
checks: check-chains check-scan-shift check-xcheck check-slvt check-utilization check-port-skew check-idle-ratio check-collar

# The log keeps the tool's output, and the terminal gets the check's own lines.
define run_check
	@mkdir -p $(CHECK_BUILD)
	@$(1) > $(CHECK_BUILD)/$(2).log 2>&1; status=$$?; grep -h -e "^CHECK " -e "^$(2): " $(CHECK_BUILD)/$(2).log; exit $$status
endef

check-chains: $(CHECK_STEM).odb
	$(call run_check,BARV_CHECK_NETLIST=$(CHECK_STEM).v $(OPENROAD_CHECK) scripts/chains.tcl,chains)

check-scan-shift: $(CHECK_STEM).odb
	$(call run_check,BARV_CHECK_NETLIST=$(CHECK_STEM).v BARV_CHECK_CHAINS=$(FLOW_BUILD)/scan_chains.txt BARV_CHECK_DIR=$(CHECK_BUILD)/scan_shift tclsh scripts/scan_shift_sim.tcl,scan_shift_sim)

check-xcheck:
	$(call run_check,BARV_CHECK_DIR=$(CHECK_BUILD)/xcheck tclsh scripts/xcheck.tcl,xcheck)

check-slvt: $(CHECK_STEM).odb
	$(call run_check,BARV_CHECK_NETLIST=$(CHECK_STEM).v $(OPENROAD_CHECK) scripts/slvt_share.tcl,slvt_share)

check-utilization: $(CHECK_STEM).odb
	$(call run_check,BARV_CHECK_ODB=$(CHECK_STEM).odb $(OPENROAD_CHECK) scripts/utilization.tcl,utilization)

check-port-skew: $(CHECK_STEM).ff.spef
	$(call run_check,BARV_CHECK_ODB=$(CHECK_STEM).odb BARV_CHECK_SPEF=$(CHECK_STEM) $(OPENROAD_CHECK) scripts/port_skew.tcl,port_skew)

check-idle-ratio: $(CHECK_STEM).ff.spef
	$(call run_check,BARV_CHECK_NETLIST=$(CHECK_STEM).v BARV_CHECK_ODB=$(CHECK_STEM).odb BARV_CHECK_SPEF=$(CHECK_STEM).ss.spef BARV_CHECK_DIR=$(CHECK_BUILD)/idle_ratio tclsh scripts/idle_ratio.tcl,idle_ratio)

check-collar: $(CHECK_STEM).ff.spef
	$(call run_check,BARV_CHECK_ODB=$(CHECK_STEM).odb BARV_CHECK_SPEF=$(CHECK_STEM).ss.spef $(OPENROAD_CHECK) scripts/collar_paths.tcl,collar_paths)

# checks on bad inputs
# Every check must fail on its case in tests/cases. A pass there is an error of the check.
define expect_failure
	@mkdir -p $(CHECK_BUILD)
	@if $(1) > $(CHECK_BUILD)/$(2).log 2>&1; then echo "$(2): the check passed a bad input"; exit 1; fi
	@grep -h "^CHECK .* FAIL$$" $(CHECK_BUILD)/$(2).log
	@echo "$(2): the check failed on its bad input, as it must"
endef

.PHONY: check-chains-fault check-scan-shift-fault check-xcheck-fault check-slvt-fault check-utilization-fault check-port-skew-fault check-idle-ratio-fault check-collar-fault
check-faults: check-chains-fault check-scan-shift-fault check-xcheck-fault check-slvt-fault check-utilization-fault check-port-skew-fault check-idle-ratio-fault check-collar-fault

$(CHECK_BUILD)/chains_unbalanced.v: tests/cases/chains_unbalanced/netlist.tcl
	@mkdir -p $(CHECK_BUILD)
	tclsh $< $@

check-chains-fault: $(CHECK_BUILD)/chains_unbalanced.v
	$(call expect_failure,BARV_CHECK_NETLIST=$< $(OPENROAD_CHECK) scripts/chains.tcl,chains_fault)

check-scan-shift-fault: $(CHECK_BUILD)/chains_unbalanced.v
	$(call expect_failure,BARV_CHECK_NETLIST=$< BARV_CHECK_CHAINS=tests/cases/scan_shift_wrong/scan_chains.txt BARV_CHECK_DIR=$(CHECK_BUILD)/scan_shift_fault tclsh scripts/scan_shift_sim.tcl,scan_shift_fault)

check-xcheck-fault:
	$(call expect_failure,BARV_CHECK_RTL=tests/cases/xcheck_unreset/barv.v BARV_CHECK_DIR=$(CHECK_BUILD)/xcheck_fault tclsh scripts/xcheck.tcl,xcheck_fault)

check-slvt-fault:
	$(call expect_failure,BARV_CHECK_NETLIST=tests/cases/slvt_heavy/netlist.v $(OPENROAD_CHECK) scripts/slvt_share.tcl,slvt_fault)

check-utilization-fault:
	@mkdir -p $(CHECK_BUILD)
	BARV_CASE_ODB=$(CHECK_BUILD)/utilization_full.odb $(OPENROAD_CHECK) tests/cases/utilization_full/design.tcl > $(CHECK_BUILD)/utilization_case.log 2>&1
	$(call expect_failure,BARV_CHECK_ODB=$(CHECK_BUILD)/utilization_full.odb $(OPENROAD_CHECK) scripts/utilization.tcl,utilization_fault)

check-port-skew-fault:
	$(call expect_failure,BARV_CHECK_NETLIST=tests/cases/port_skew_late/netlist.v BARV_CHECK_SDC=tests/cases/port_skew_late/case.sdc $(OPENROAD_CHECK) scripts/port_skew.tcl,port_skew_fault)

check-idle-ratio-fault: $(CHECK_STEM).ff.spef
	@mkdir -p $(CHECK_BUILD)
	tclsh tests/cases/idle_gates_open/netlist.tcl $(CHECK_STEM).v $(CHECK_BUILD)/gates_open.v
	$(call expect_failure,BARV_CHECK_NETLIST=$(CHECK_BUILD)/gates_open.v BARV_CHECK_ODB=$(CHECK_STEM).odb BARV_CHECK_SPEF=$(CHECK_STEM).ss.spef BARV_CHECK_DIR=$(CHECK_BUILD)/idle_ratio_fault tclsh scripts/idle_ratio.tcl,idle_ratio_fault)

check-collar-fault: $(CHECK_STEM).odb
	@mkdir -p $(CHECK_BUILD)
	BARV_CASE_FROM=$(CHECK_STEM).odb BARV_CASE_ODB=$(CHECK_BUILD)/collar_second_mux.odb $(OPENROAD_CHECK) tests/cases/collar_second_mux/damage.tcl > $(CHECK_BUILD)/collar_case.log 2>&1
	$(call expect_failure,BARV_CHECK_ODB=$(CHECK_BUILD)/collar_second_mux.odb $(OPENROAD_CHECK) scripts/collar_paths.tcl,collar_paths_fault)
