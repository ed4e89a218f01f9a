# Finishing and GDS stream
# Include after FLOW, STAMPS, OPENROAD, run_logged and content_stamp are
# defined.

.PHONY: finish gds

$(eval $(call content_stamp,finish,flow/finish.tcl))
$(eval $(call content_stamp,stream,flow/stream.py))

# Fill, supplies, and the final database, DEF and netlist
# The three are one grouped target, so that a new final database also
# streams a new GDS. As prerequisites of their own, the DEF and netlist
# kept their old dates in make's view, and the GDS was not streamed again.
finish: $(FLOW)/final.odb
$(FLOW)/final.odb $(FLOW)/final.def $(FLOW)/final.v &: $(FLOW)/eco.odb $(STAMPS)/finish.sha256
	$(call run_logged,finish,FLOW_DIR=$(FLOW) $(OPENROAD) flow/finish.tcl)

# Stream the DEF with the cell layouts of all three Vt flavours
gds: $(FLOW)/final.gds
$(FLOW)/final.gds: $(FLOW)/final.def $(STAMPS)/stream.sha256
	$(call run_logged,stream,FLOW_HOME=$(FLOW_HOME) FLOW_DIR=$(FLOW) python3 flow/stream.py)
