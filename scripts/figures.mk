FIGURES_QUADRANT ?= $(QUADRANT)
FIGURES_TOP ?= $(TOP_BUILD)
FIGURES_SIGNOFF ?= build/signoff
FIGURES_QUADRANT_VIEWS ?= $(FIGURES_QUADRANT)/views
FIGURES_RAM_LIB ?= $(RAM_LIB)
FIGURES_CORNERS := ss_100C_1v60 ff_n40C_1v95

figures_macro_libs = $(FIGURES_RAM_LIB) views/readout_frontend_$(1).lib $(FIGURES_QUADRANT_VIEWS)/tdc_quadrant_$(1).lib
figures_reports = $(addprefix $(1)/reports/,$(foreach corner,$(FIGURES_CORNERS),figures_ports_$(corner).txt figures_clock_$(corner).txt) figures_power.txt)

.PHONY: figures figures-quadrant figures-top
# one timing session at a time
.NOTPARALLEL: figures figures-quadrant figures-top

figures: figures-quadrant figures-top
figures-quadrant: $(call figures_reports,$(FIGURES_QUADRANT))
figures-top: $(call figures_reports,$(FIGURES_TOP))

# The inputs are not prerequisites, so that these targets never start the
# flow, and every report is written again.
$(FIGURES_QUADRANT)/reports/figures_ports_%.txt: FORCE
	$(call run,SOURCE=$(FIGURES_QUADRANT)/6_final.odb CORNER=$* SPEF=$(FIGURES_QUADRANT)/spef/6_final_$*.spef \
	  SDC=constraints/tdc_quadrant.func.sdc REPORT=$@ \
	  $(OPENROAD) scripts/port_paths.tcl,$(FIGURES_QUADRANT)/logs/figures_ports_$*.log)

$(FIGURES_QUADRANT)/reports/figures_clock_%.txt: FORCE
	$(call run,SOURCE=$(FIGURES_QUADRANT)/6_final.odb CORNER=$* SPEF=$(FIGURES_QUADRANT)/spef/6_final_$*.spef \
	  SDC=constraints/tdc_quadrant.func.sdc REPORT=$@ \
	  $(OPENROAD) scripts/clock_groups.tcl,$(FIGURES_QUADRANT)/logs/figures_clock_$*.log)

$(FIGURES_QUADRANT)/reports/figures_power.txt: FORCE
	@mkdir -p $(@D)
	$(PYTHON) scripts/power_groups.py $(FIGURES_SIGNOFF)/tdc_quadrant $@

$(FIGURES_TOP)/reports/figures_ports_%.txt: FORCE
	$(call run,SOURCE=$(FIGURES_TOP)/6_final.odb CORNER=$* SPEF=$(FIGURES_TOP)/spef/6_final_$*.spef \
	  MACRO_LIBS_$*="$(call figures_macro_libs,$*)" SDC=constraints/kaval_tdc.func.sdc REPORT=$@ \
	  $(OPENROAD) scripts/port_paths.tcl,$(FIGURES_TOP)/logs/figures_ports_$*.log)

$(FIGURES_TOP)/reports/figures_clock_%.txt: FORCE
	$(call run,SOURCE=$(FIGURES_TOP)/6_final.odb CORNER=$* SPEF=$(FIGURES_TOP)/spef/6_final_$*.spef \
	  MACRO_LIBS_$*="$(call figures_macro_libs,$*)" SDC=constraints/kaval_tdc.func.sdc REPORT=$@ \
	  $(OPENROAD) scripts/clock_groups.tcl,$(FIGURES_TOP)/logs/figures_clock_$*.log)

$(FIGURES_TOP)/reports/figures_power.txt: FORCE
	@mkdir -p $(@D)
	$(PYTHON) scripts/power_groups.py $(FIGURES_SIGNOFF)/kaval_tdc $@
