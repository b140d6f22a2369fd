[[macro]]
name = "carabid_lane"
