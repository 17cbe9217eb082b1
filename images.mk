# PICTURES
# The small pictures in doc/images are made from the flow's own reports by this rule. The top's floorplan
# is drawn from its merged GDS, partitions' cells included, and its congestion from the first global route.
# The speed grade's top is drawn the same way.
.PHONY: images
top_pictures = build/$(1)/reports/6_final_floorplan.png build/$(1)/reports/5_1_congestion.png
TOP_PICTURES = $(call top_pictures,mac_array)
GRADE_PICTURES = $(call top_pictures,$(GRADE_TOP))
MEMORY_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef

build/%/reports/6_final_floorplan.png build/%/reports/5_1_congestion.png: build/%/6_final.gds build/%/reports/5_1_congestion.rpt flow/common/top_images.py flow/common/picture.py
	$(PYTHON_EXE) flow/common/top_images.py build/$*/6_final.gds build/$*/reports/5_1_congestion.rpt $(call top_pictures,$*) $(MEMORY_LEFS)

# The degraded notice's ECO against its start, new cells in red.
DEGRADED_PICTURES = build/degraded_eco/reports/6_eco_changes.png build/degraded_eco/reports/6_eco_changes_window.png

$(DEGRADED_PICTURES) &: build/degraded_eco/6_eco.def build/degraded_eco/start/6_final.def eco/degraded_image.py flow/common/picture.py
	$(PYTHON_EXE) eco/degraded_image.py build/degraded_eco/start/6_final.def build/degraded_eco/6_eco.def $(DEGRADED_PICTURES) \
	  $(SC_LEF) build/$(GRADE_PART)/abstract/lane_partition_routed.lef

images: $(TOP_PICTURES) $(GRADE_PICTURES) $(DEGRADED_PICTURES)
	mkdir -p doc/images
	convert build/lane_partition/reports/3_place.png -resize 360x360 -colors 64 doc/images/lane_partition_placed.png
	convert build/lane_partition/reports/6_final.png -resize 360x360 -colors 64 doc/images/lane_partition_routed.png
	convert build/mac_array/reports/3_place.png -resize 500x -colors 32 doc/images/mac_array_placed.png
	convert build/mac_array/reports/6_final.png -trim -resize 560x -colors 48 doc/images/mac_array_routed.png
	convert build/mac_array/reports/6_final_floorplan.png -trim -resize 600x -colors 16 doc/images/mac_array_floorplan.png
	convert build/mac_array/reports/5_1_congestion.png -trim -resize 600x -colors 16 doc/images/mac_array_congestion.png
	convert build/mac_array_1200/reports/6_final_floorplan.png -trim -resize 600x -colors 16 doc/images/mac_array_1200_floorplan.png
	convert build/mac_array_1200/reports/5_1_congestion.png -trim -resize 600x -colors 16 doc/images/mac_array_1200_congestion.png
	convert build/degraded_eco/reports/6_eco_changes.png -trim -resize 600x -colors 16 doc/images/mac_array_1200_eco_changes.png
	convert build/degraded_eco/reports/6_eco_changes_window.png -trim -resize 600x -colors 16 doc/images/mac_array_1200_eco_window.png
