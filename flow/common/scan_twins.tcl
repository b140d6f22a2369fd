# SCAN TWINS
# Each plain flop becomes the scan flop of the same drive.
set scan_twins [dict create \
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 \
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2 \
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1 \
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2]
