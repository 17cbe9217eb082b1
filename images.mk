# PICTURES
# The small pictures in doc/images are made from the flow's own reports by this rule.
.PHONY: images
images:
	mkdir -p doc/images
	convert build/lane_partition/reports/3_place.png -resize 360x360 -colors 64 doc/images/lane_partition_placed.png
	convert build/lane_partition/reports/6_final.png -resize 360x360 -colors 64 doc/images/lane_partition_routed.png
	convert build/mac_array/reports/3_place.png -resize 500x -colors 32 doc/images/mac_array_placed.png
	convert build/mac_array/reports/6_final.png -trim -resize 560x -colors 48 doc/images/mac_array_routed.png
