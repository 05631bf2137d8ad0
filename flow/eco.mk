# Timing ECO on the last routed database of each level, timed on its own
# extraction at the slow and the fast corner. Round 1 starts from the
# antenna stage; round 2 starts from round 1's database and the extraction
# that round 1 made of it, for what the routes of round 1's edits changed.
# The top has a third round on the same terms, for what round 2's routes
# changed. A round with nothing to mend copies its database.
.PHONY: eco-quadrant eco-top

ECO_FROM := 6_3_antenna
ECO_CORNERS := ss_100C_1v60 ff_n40C_1v95

eco-quadrant: $(QUADRANT)/6_final.odb
eco-top: $(TOP_BUILD)/6_final.odb

# flip-flops on branch nets of either level's tree go behind a buffer of
# their own (flow/eco.tcl)
QUADRANT_ECO_OPTIONS := SPLIT_CLOCK_NETS=1
# and at the top, nets over 0.70 ns of extracted slew at the slow corner are
# cut by their loads' places (0.75 ns is the limit) and lose their antenna
# diodes, drivers over their capacitance limit get a buffer beside them, and
# setup is repaired to a 0.2 ns margin; a net that a round's routes push
# over the limit is left to the next round. At 0.65 ns the step took 54
# nets on the fifth layout, the clock trunk among them, whose copies cost
# 0.64 ns of setup. The top's tie cells get one for each pin at placement
# (flow/place.tcl). Clock nets are cut only over the limit. Hold is repaired
# to 0.07 ns, so that the top keeps release 1.0's +0.060 ns at sign-off with
# 10 ps for the spread between a changed net's estimate and its extraction.
TOP_ECO_OPTIONS := SPLIT_CLOCK_NETS=1 ROUTED_SLEW_NS=0.70 ROUTED_SLEW_CLOCK_NS=0.75 ECO_SETUP_MARGIN=0.2 ECO_HOLD_MARGIN=0.07

# The top's incremental routes in the ECO are capped by the global route's
# spots: $(1) level folder, $(2) round's result name, $(3) its log.
define eco_congestion_cap
$(if $(filter $(TOP_BUILD),$(1)),$$(TOP_CONGESTION_CAP) --report $(1)/reports/eco_$(2)_congestion.rpt --log $(1)/logs/$(3).log \
	  | tee -a $(1)/logs/$(3).log)
endef

# round 1: $(1) level folder, $(2) SDC, $(3) layers, $(4) options and views
define eco_first_round
$(1)/spef/$(ECO_FROM)_%.spef: $(1)/$(ECO_FROM).odb $(1)/stamps/extract.sig
	$$(call run,SOURCE=$$< CORNER=$$* SPEF=$$@ $(4) $$(OPENROAD) flow/extract.tcl,$(1)/logs/6_4_extract_$$*.log)

$(1)/6_4_eco.odb: $(1)/$(ECO_FROM).odb $(foreach corner,$(ECO_CORNERS),$(1)/spef/$(ECO_FROM)_$(corner).spef) $(1)/stamps/eco.sig
	@rm -f $(1)/reports/eco_6_4_eco_congestion.rpt
	$$(call run,SOURCE=$$< RESULT=$$@ DEF=$(1)/6_4_eco.def VERILOG=$(1)/6_4_eco.v \
	  $(foreach corner,$(ECO_CORNERS),SPEF_$(corner)=$(1)/spef/$(ECO_FROM)_$(corner).spef) \
	  SDC=$(2) REPORTS=$(1)/reports ROUTING_LAYERS=$(3) $(4) \
	  $$(OPENROAD) flow/eco.tcl,$(1)/logs/6_4_eco.log)
	$(call eco_congestion_cap,$(1),6_4_eco,6_4_eco)
endef

# a later round, from the previous round's database and the extraction that
# it made: $(1) to $(4) as above, $(5) previous result, $(6) this round's
# result, $(7) its log
define eco_next_round
$(1)/$(6).odb: $(1)/$(5).odb $(1)/stamps/eco.sig
	@rm -f $(1)/reports/eco_$(6)_congestion.rpt
	$$(call run,SOURCE=$$< RESULT=$$@ DEF=$(1)/$(6).def VERILOG=$(1)/$(6).v \
	  $(foreach corner,$(ECO_CORNERS),SPEF_$(corner)=$(1)/spef/eco_$(5)_$(corner).spef) \
	  SDC=$(2) REPORTS=$(1)/reports ROUTING_LAYERS=$(3) $(4) $(if $(filter 6_final,$(6)),ECO_LAST_ROUND=1) \
	  $$(OPENROAD) flow/eco.tcl,$(1)/logs/$(7).log)
	$(call eco_congestion_cap,$(1),$(6),$(7))
endef

# quadrant
$(QUADRANT)/stamps/eco.sig: flow/eco.tcl flow/common.tcl $(QUADRANT_SDC) FORCE
	$(call signature,$(QUADRANT_ECO_OPTIONS))

$(eval $(call eco_first_round,$(QUADRANT),constraints/tdc_quadrant.func.sdc,met1-met4,$(QUADRANT_ECO_OPTIONS)))
$(eval $(call eco_next_round,$(QUADRANT),constraints/tdc_quadrant.func.sdc,met1-met4,$(QUADRANT_ECO_OPTIONS),6_4_eco,6_final,6_5_eco))

# top, with the views of the routed partition
$(TOP_BUILD)/stamps/eco.sig: flow/eco.tcl flow/common.tcl flow/congestion_cap.py $(TOP_CONGESTION_SPOTS) $(TOP_SDC) $(RAM_LIB) $(FRONTEND_LIBS) \
	  $(foreach corner,$(CORNERS),$(QUADRANT)/views/tdc_quadrant_$(corner).lib) FORCE
	$(call signature,$(TOP_ECO_OPTIONS))

$(eval $(call eco_first_round,$(TOP_BUILD),constraints/kaval_tdc.func.sdc,met1-met5,$(TOP_ECO_OPTIONS) $(TOP_ROUTED_LIBS)))
$(eval $(call eco_next_round,$(TOP_BUILD),constraints/kaval_tdc.func.sdc,met1-met5,$(TOP_ECO_OPTIONS) $(TOP_ROUTED_LIBS),6_4_eco,6_5_eco,6_5_eco))
# round 3, for what round 2's routes changed
$(eval $(call eco_next_round,$(TOP_BUILD),constraints/kaval_tdc.func.sdc,met1-met5,$(TOP_ECO_OPTIONS) $(TOP_ROUTED_LIBS),6_5_eco,6_final,6_6_eco))
