PYTHON_EXE ?= python3

.PHONY: cts-slice route-slice final-slice views-slice judge-route-slice

slice_backend_env = $(slice_env) FLOW_THREADS=$(BACKEND_THREADS)
slice_backend_common = flow/setup_backend.tcl $(slice_common)

# SLICE
cts-slice: $(SLICE_DIR)/4_cts.odb
route-slice: judge-route-slice
final-slice: $(SLICE_DIR)/final.odb $(SLICE_DIR)/final.gds $(SLICE_DIR)/route.png

$(SLICE_DIR)/4_cts.sha: $(SLICE_DIR)/3_3_place_dp.sha flow/cts.tcl flow/scan_order.tcl $(slice_backend_common) FORCE
	$(refresh_hash)
$(SLICE_DIR)/5_1_route_global.sha: $(SLICE_DIR)/4_cts.sha flow/route_global.tcl $(slice_backend_common) FORCE
	$(refresh_hash)
$(SLICE_DIR)/5_2_route.sha: $(SLICE_DIR)/5_1_route_global.sha flow/route_detail.tcl $(slice_backend_common) FORCE
	$(refresh_hash)
$(SLICE_DIR)/6_final.sha: $(SLICE_DIR)/5_2_route.sha flow/finish.tcl $(slice_backend_common) FORCE
	$(refresh_hash)

$(SLICE_DIR)/4_cts.odb: $(SLICE_DIR)/4_cts.sha $(SLICE_DIR)/3_3_place_dp.odb
	$(slice_backend_env) $(PNR_BACKEND) flow/cts.tcl > $(SLICE_DIR)/4_cts.log 2>&1 || (tail -20 $(SLICE_DIR)/4_cts.log; exit 1)
$(SLICE_DIR)/5_1_route_global.odb: $(SLICE_DIR)/5_1_route_global.sha $(SLICE_DIR)/4_cts.odb
	$(slice_backend_env) $(PNR_BACKEND) flow/route_global.tcl > $(SLICE_DIR)/5_1_route_global.log 2>&1 || (tail -20 $(SLICE_DIR)/5_1_route_global.log; exit 1)
$(SLICE_DIR)/5_2_route.odb: $(SLICE_DIR)/5_2_route.sha $(SLICE_DIR)/5_1_route_global.odb
	$(slice_backend_env) $(PNR_BACKEND) flow/route_detail.tcl > $(SLICE_DIR)/5_2_route.log 2>&1 || (tail -20 $(SLICE_DIR)/5_2_route.log; exit 1)
$(SLICE_DIR)/final.odb: $(SLICE_DIR)/6_final.sha $(SLICE_DIR)/5_2_route.odb | judge-route-slice
	$(slice_backend_env) $(PNR_BACKEND) flow/finish.tcl > $(SLICE_DIR)/6_final.log 2>&1 || (tail -20 $(SLICE_DIR)/6_final.log; exit 1)
$(SLICE_DIR)/final.def $(SLICE_DIR)/final.v: $(SLICE_DIR)/final.odb ;

# ROUTER MARKERS
# A routed stage with DRC markers that signoff/pending doesn't list under the
# stage's CI step, or without its count, stops the flow before the next stage.
# The judge runs on every call, also when the database is up to date, so that
# it follows the pending list.
judge-route-slice: $(SLICE_DIR)/5_2_route.odb
	python3 flow/route_judge.py --step final-slice $(SLICE_DIR)/reports/route.rpt

# GDS
# The standard cells come from the kit's GDS. The memories have no layout in
# the platform and stay as empty cells, each placed at its instance.
slice_gds_cells = $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
slice_lefs = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
             $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
             $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeram7_128x64.lef

$(SLICE_DIR)/final.gds: $(SLICE_DIR)/final.def flow/gds_merge.py
	$(PYTHON_EXE) flow/gds_merge.py --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --def $< --lef $(slice_lefs) --gds $(slice_gds_cells) --allow-empty 'fakeram.*' \
	  --out $@ > $(SLICE_DIR)/gds_merge.log 2>&1 || (tail -20 $(SLICE_DIR)/gds_merge.log; exit 1)

# PICTURE
# The picture script draws FLOW_STAGE of FLOW_BUILD into place.png, so the
# routed DEF is linked into a folder of its own and the result renamed.
$(SLICE_DIR)/route.png: $(SLICE_DIR)/final.def flow/picture.tcl
	rm -rf $(SLICE_DIR)/picture_route && mkdir -p $(SLICE_DIR)/picture_route
	ln -s ../final.def $(SLICE_DIR)/picture_route/final.def
	QT_QPA_PLATFORM=offscreen FLOW_BUILD=$(SLICE_DIR)/picture_route FLOW_STAGE=final PLATFORM_DIR=$(PLATFORM_DIR) \
	openroad -no_splash -exit flow/picture.tcl > $(SLICE_DIR)/picture_route.log 2>&1 || (tail -20 $(SLICE_DIR)/picture_route.log; exit 1)
	mv $(SLICE_DIR)/picture_route/place.png $@

# VIEWS
# The views for the top come from the routed slice, one session a corner, by
# the pattern rule of flow/flow.mk.
views-slice: $(SLICE_DIR)/views_final.txt

$(SLICE_DIR)/views_final.txt: $(slice_views)
	cat $(SLICE_DIR)/reports/clock_slew_TT.rpt > $@

# TOP
.PHONY: cts-top route-top final-top judge-eco-top

top_backend_env = $(top_env) FLOW_THREADS=$(BACKEND_THREADS)
top_backend_common = flow/setup_backend.tcl flow/scb_top_backend.tcl $(top_common)

cts-top: $(TOP_DIR)/4_cts.odb
route-top: $(TOP_DIR)/5_2_route.odb
final-top: $(TOP_DIR)/final.odb $(TOP_DIR)/final.gds $(TOP_DIR)/route.png

$(TOP_DIR)/4_cts.sha: $(TOP_DIR)/3_3_place_dp.sha flow/clock_top.tcl flow/scan_order.tcl $(top_backend_common) FORCE
	$(refresh_hash)
$(TOP_DIR)/5_1_route_global.sha: $(TOP_DIR)/4_cts.sha flow/route_global_top.tcl $(top_backend_common) FORCE
	$(refresh_hash)
$(TOP_DIR)/5_2_route.sha: $(TOP_DIR)/5_1_route_global.sha flow/route_detail.tcl $(top_backend_common) FORCE
	$(refresh_hash)
$(TOP_DIR)/5_3_eco.sha: $(TOP_DIR)/5_2_route.sha flow/route_eco.tcl $(top_backend_common) FORCE
	$(refresh_hash)
$(TOP_DIR)/6_final.sha: $(TOP_DIR)/5_3_eco.sha flow/finish.tcl $(top_backend_common) FORCE
	$(refresh_hash)

$(TOP_DIR)/4_cts.odb: $(TOP_DIR)/4_cts.sha $(TOP_DIR)/3_3_place_dp.odb
	$(top_backend_env) $(PNR_BACKEND) flow/clock_top.tcl > $(TOP_DIR)/4_cts.log 2>&1 || (tail -20 $(TOP_DIR)/4_cts.log; exit 1)
$(TOP_DIR)/5_1_route_global.odb: $(TOP_DIR)/5_1_route_global.sha $(TOP_DIR)/4_cts.odb
	$(top_backend_env) $(PNR_BACKEND) flow/route_global_top.tcl > $(TOP_DIR)/5_1_route_global.log 2>&1 || (tail -20 $(TOP_DIR)/5_1_route_global.log; exit 1)
$(TOP_DIR)/5_2_route.odb: $(TOP_DIR)/5_2_route.sha $(TOP_DIR)/5_1_route_global.odb
	$(top_backend_env) $(PNR_BACKEND) flow/route_detail.tcl > $(TOP_DIR)/5_2_route.log 2>&1 || (tail -20 $(TOP_DIR)/5_2_route.log; exit 1)
$(TOP_DIR)/5_3_eco.odb: $(TOP_DIR)/5_3_eco.sha $(TOP_DIR)/5_2_route.odb
	$(top_backend_env) $(PNR_BACKEND) flow/route_eco.tcl > $(TOP_DIR)/5_3_eco.log 2>&1 || (tail -20 $(TOP_DIR)/5_3_eco.log; exit 1)
$(TOP_DIR)/final.odb: $(TOP_DIR)/6_final.sha $(TOP_DIR)/5_3_eco.odb | judge-eco-top
	$(top_backend_env) FLOW_ROUTED_STAGE=5_3_eco $(PNR_BACKEND) flow/finish.tcl > $(TOP_DIR)/6_final.log 2>&1 || (tail -20 $(TOP_DIR)/6_final.log; exit 1)
$(TOP_DIR)/final.def $(TOP_DIR)/final.v: $(TOP_DIR)/final.odb ;

# The top's first detailed route is routed again by the timing ECO, which
# repairs its markers, so the ECO's count is the one judged.
judge-eco-top: $(TOP_DIR)/5_3_eco.odb
	python3 flow/route_judge.py --step final-top $(TOP_DIR)/reports/eco.rpt

# The slices come from their own GDS, which holds the memories as empty cells.
top_lefs = $(slice_lefs) $(abspath $(SLICE_DIR)/scb_slice.lef)

$(TOP_DIR)/final.gds: $(TOP_DIR)/final.def $(SLICE_DIR)/final.gds flow/gds_merge.py
	$(PYTHON_EXE) flow/gds_merge.py --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --def $< --lef $(top_lefs) --gds $(slice_gds_cells) --blocks $(SLICE_DIR)/final.gds \
	  --allow-empty 'fakeram.*' --out $@ > $(TOP_DIR)/gds_merge.log 2>&1 || (tail -20 $(TOP_DIR)/gds_merge.log; exit 1)

$(TOP_DIR)/route.png: $(TOP_DIR)/final.def flow/picture.tcl
	rm -rf $(TOP_DIR)/picture_route && mkdir -p $(TOP_DIR)/picture_route
	ln -s ../final.def $(TOP_DIR)/picture_route/final.def
	QT_QPA_PLATFORM=offscreen FLOW_BUILD=$(TOP_DIR)/picture_route FLOW_STAGE=final PLATFORM_DIR=$(PLATFORM_DIR) \
	openroad -no_splash -exit flow/picture.tcl > $(TOP_DIR)/picture_route.log 2>&1 || (tail -20 $(TOP_DIR)/picture_route.log; exit 1)
	mv $(TOP_DIR)/picture_route/place.png $@
