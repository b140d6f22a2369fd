# Release 1.5 keeps the top's routed layout of release 1.4, which make
# release-1-4 builds in build/carabid_1_4.
[frozen]
start = "build/carabid_1_4/final.def"
keep = ["ports", "netlist", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]
