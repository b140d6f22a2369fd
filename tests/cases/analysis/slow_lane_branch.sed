s/^\( *\)sg13g2_buf_8 \(clock_lane2_[12]\) /\1sg13g2_dlygate4sd3_1 \2 /
