[[macro]]
name = "carabid_lane"
lef = "$lane/abstract/carabid_lane.lef"
gds = "$lane/final.gds"
lib = { slow = "$lane/abstract/carabid_lane_slow.lib", typical = "$lane/abstract/carabid_lane_typ.lib", fast = "$lane/abstract/carabid_lane_fast.lib" }
report = "$lane_report"
