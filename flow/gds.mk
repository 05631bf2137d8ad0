GDS_CELLS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
GDS_TECH_LEF := $(GDS_CELLS)/techlef/sky130_fd_sc_hd__nom.tlef
GDS_CELL_LEFS := $(GDS_TECH_LEF) $(GDS_CELLS)/lef/sky130_fd_sc_hd.lef
GDS_CELL_GDS := $(GDS_CELLS)/gds/sky130_fd_sc_hd.gds
GDS_RAM := sky130_sram_2kbyte_1rw1r_32x512_8
GDS_RAM_GDS := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/$(GDS_RAM).gds
GDS_STOCK_LYT := $(FLOW_HOME)/platforms/sky130hd/sky130hd.lyt
GDS_SCRIPTS := flow/gds_def.tcl flow/gds_lyt.py flow/stream_gds.py flow/check_gds.py flow/common.tcl

# the top reads the routed partition's abstract and GDS
GDS_TOP_MACRO_LEFS := $(KIT)/$(GDS_RAM).lef views/readout_frontend.lef $(QUADRANT)/views/tdc_quadrant.lef
GDS_TOP_SOURCES := $(GDS_CELL_GDS) $(GDS_RAM_GDS) $(QUADRANT)/6_final.gds

.PHONY: gds-quadrant gds-top gds-bad

gds-quadrant: $(QUADRANT)/6_final.gds
gds-top: $(TOP_BUILD)/6_final.gds

# DEF of the final database, and run-time technology files with absolute LEF paths
$(QUADRANT)/gds/stream.def: $(QUADRANT)/6_final.odb $(QUADRANT)/stamps/gds.sig
	$(call run,SOURCE=$< DEF=$@ $(OPENROAD) flow/gds_def.tcl,$(QUADRANT)/logs/10_1_gds_def.log)

$(TOP_BUILD)/gds/stream.def: $(TOP_BUILD)/6_final.odb $(TOP_BUILD)/stamps/gds.sig
	$(call run,SOURCE=$< DEF=$@ $(OPENROAD) flow/gds_def.tcl,$(TOP_BUILD)/logs/10_1_gds_def.log)

$(QUADRANT)/gds/klayout.lyt: $(GDS_STOCK_LYT) $(GDS_CELL_LEFS) $(QUADRANT)/stamps/gds.sig
	$(PYTHON) flow/gds_lyt.py $< $@ $(GDS_CELL_LEFS)

$(TOP_BUILD)/gds/klayout.lyt: $(GDS_STOCK_LYT) $(GDS_CELL_LEFS) $(GDS_TOP_MACRO_LEFS) $(TOP_BUILD)/stamps/gds.sig
	$(PYTHON) flow/gds_lyt.py $< $@ $(GDS_CELL_LEFS) $(GDS_TOP_MACRO_LEFS)

# quadrant
$(QUADRANT)/stamps/gds.sig: $(GDS_SCRIPTS) FORCE
	$(call signature)

$(QUADRANT)/6_final.gds: $(QUADRANT)/gds/stream.def $(QUADRANT)/gds/klayout.lyt $(GDS_CELL_GDS) $(QUADRANT)/stamps/gds.sig
	$(call run,$(PYTHON) flow/stream_gds.py --lyt $(QUADRANT)/gds/klayout.lyt --def $< \
	  --gds $(GDS_CELL_GDS) --out $@,$(QUADRANT)/logs/10_2_gds.log)
	$(call run,$(PYTHON) flow/check_gds.py --def $< --gds $@ --tech-lef $(GDS_TECH_LEF) \
	  --source $(GDS_CELL_GDS),$(QUADRANT)/logs/10_3_gds_check.log)

# top, with the partition's own GDS and the front end left as an empty cell
$(TOP_BUILD)/stamps/gds.sig: $(GDS_SCRIPTS) FORCE
	$(call signature)

$(TOP_BUILD)/6_final.gds: $(TOP_BUILD)/gds/stream.def $(TOP_BUILD)/gds/klayout.lyt $(GDS_TOP_SOURCES) $(TOP_BUILD)/stamps/gds.sig
	$(call run,$(PYTHON) flow/stream_gds.py --lyt $(TOP_BUILD)/gds/klayout.lyt --def $< \
	  $(foreach gds,$(GDS_TOP_SOURCES),--gds $(gds)) --black-box readout_frontend --out $@,$(TOP_BUILD)/logs/10_2_gds.log)
	$(call run,$(PYTHON) flow/check_gds.py --def $< --gds $@ --tech-lef $(GDS_TECH_LEF) --black-box readout_frontend \
	  $(foreach gds,$(GDS_TOP_SOURCES),--source $(gds)) $(foreach lef,$(GDS_TOP_MACRO_LEFS),--macro-lef $(lef)),$(TOP_BUILD)/logs/10_3_gds_check.log)

# the check must refuse a quadrant streamed with no LEF in its technology file
gds-bad: $(QUADRANT)/gds/stream.def $(QUADRANT)/gds/klayout.lyt $(GDS_CELL_GDS)
	@mkdir -p $(QUADRANT)/cases
	sed '/<lef-files>/d' $(QUADRANT)/gds/klayout.lyt > $(QUADRANT)/cases/no_lef.lyt
	$(PYTHON) flow/stream_gds.py --lyt $(QUADRANT)/cases/no_lef.lyt --def $< --gds $(GDS_CELL_GDS) \
	  --out $(QUADRANT)/cases/no_lef.gds > $(QUADRANT)/cases/no_lef_stream.log 2>&1
	@if $(PYTHON) flow/check_gds.py --def $< --gds $(QUADRANT)/cases/no_lef.gds --tech-lef $(GDS_TECH_LEF) \
	    --source $(GDS_CELL_GDS) > $(QUADRANT)/cases/no_lef.log 2>&1; then \
	  cat $(QUADRANT)/cases/no_lef.log; echo "FAIL: the check passed a GDS streamed without LEF files"; exit 1; fi
	@grep -q "^FAIL vias/" $(QUADRANT)/cases/no_lef.log || { cat $(QUADRANT)/cases/no_lef.log; exit 1; }
	@grep "^FAIL" $(QUADRANT)/cases/no_lef.log
	@echo "gds-bad: the GDS streamed without LEF files was refused"

# Antennas measured on the flat GDS, with the metal and gates inside the
# partitions and RAMs that the routers' checks see only through abstracts.
.PHONY: gds-antenna gds-antenna-quadrant gds-antenna-top gds-antenna-bad
gds-antenna: gds-antenna-quadrant gds-antenna-top

gds-antenna-quadrant: $(QUADRANT)/6_final.gds
	$(call run,$(PYTHON) flow/gds_antenna.py --gds $< --top tdc_quadrant --tech-lef $(GDS_TECH_LEF) \
	  --report $(QUADRANT)/reports/gds_antenna.rpt,$(QUADRANT)/logs/10_4_gds_antenna.log)

gds-antenna-top: $(TOP_BUILD)/6_final.gds
	$(call run,$(PYTHON) flow/gds_antenna.py --gds $< --top kaval_tdc --tech-lef $(GDS_TECH_LEF) \
	  --report $(TOP_BUILD)/reports/gds_antenna.rpt,$(TOP_BUILD)/logs/10_4_gds_antenna.log)

# a gate at the end of a long met1 wire must be refused, and passed once a
# diode joins the wire
GDS_ANTENNA_CASES := build/gds_antenna_cases
gds-antenna-bad:
	@$(PYTHON) flow/gds_antenna_cases.py --out $(GDS_ANTENNA_CASES)
	@status=0; $(PYTHON) flow/gds_antenna.py --gds $(GDS_ANTENNA_CASES)/antenna_bad.gds --tech-lef $(GDS_TECH_LEF) \
	  --report $(GDS_ANTENNA_CASES)/bad.rpt > $(GDS_ANTENNA_CASES)/bad.log 2>&1 || status=$$?; \
	  if [ $$status != 1 ]; then cat $(GDS_ANTENNA_CASES)/bad.log; echo "FAIL: gds-antenna-bad: status $$status on the bad case"; exit 1; fi
	@grep -q "^met1 ratio" $(GDS_ANTENNA_CASES)/bad.rpt || { cat $(GDS_ANTENNA_CASES)/bad.rpt; echo "FAIL: gds-antenna-bad: no met1 violation"; exit 1; }
	@$(PYTHON) flow/gds_antenna.py --gds $(GDS_ANTENNA_CASES)/antenna_good.gds --tech-lef $(GDS_TECH_LEF) \
	  --report $(GDS_ANTENNA_CASES)/good.rpt > $(GDS_ANTENNA_CASES)/good.log 2>&1 || \
	  { cat $(GDS_ANTENNA_CASES)/good.log; echo "FAIL: gds-antenna-bad: the case with a diode was refused"; exit 1; }
	@echo "gds-antenna-bad: refused, $$(grep '^met1 ratio' $(GDS_ANTENNA_CASES)/bad.rpt); the case with a diode passed"
