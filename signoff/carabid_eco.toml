# Written by flow/top/eco_frozen.py from the ECO's list of changed cells (make eco-frozen).
[frozen]
start = "$build/base.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  '_07039_',
  '_07040_',
  '_07042_',
  '_07043_',
  '_07044_',
  '_07045_',
  '_07050_',
  '_07051_',
  '_07052_',
  '_07053_',
  '_07060_',
  '_07071_',
  '_07072_',
  '_07073_',
  '_07074_',
  '_07075_',
  '_07076_',
  '_07079_',
  '_07080_',
  '_07081_',
  '_07082_',
  '_07083_',
  '_07084_',
  '_07085_',
  '_07086_',
  '_07087_',
  '_07088_',
  '_07089_',
  '_07091_',
  '_07092_',
  '_07093_',
  '_07094_',
  '_07095_',
  '_07096_',
  '_07097_',
  '_07098_',
  '_07099_',
  '_07100_',
  '_07101_',
  '_07102_',
  '_07103_',
  '_07104_',
  '_07105_',
  '_07106_',
  '_07107_',
  '_07108_',
  '_07109_',
  '_07110_',
  '_07111_',
  '_07112_',
  '_07113_',
  '_07114_',
  '_07115_',
  '_07116_',
  '_07117_',
  '_07118_',
  '_07119_',
  '_07120_',
  '_07121_',
  '_07122_',
  '_07123_',
  '_07124_',
  '_07125_',
  '_07126_',
  '_07127_',
  '_07128_',
  '_07129_',
  '_07130_',
  '_07134_',
  '_07135_',
  '_07700_',
  '_07701_',
  '_09193_',
  '_11975_',
  '_11982_',
  '_12005_',
  '_12006_',
  '_12007_',
  '_12012_',
  '_12013_',
  '_12019_',
  '_12020_',
  '_12021_',
  '_12063_',
  '_12064_',
  '_12065_',
  '_12066_',
  '_12067_',
  '_12068_',
  '_12070_',
  '_12071_',
  '_12072_',
  '_12073_',
  '_12074_',
  '_12075_',
  '_12076_',
  '_12077_',
  '_12078_',
  '_12079_',
  '_12080_',
  '_12081_',
  '_12082_',
  '_12083_',
  '_12084_',
  '_12085_',
  '_12086_',
  '_12087_',
  '_12088_',
  '_12089_',
  '_12090_',
  '_12091_',
  '_12092_',
  'eco_clock_leaf0',
  'eco_clock_leaf1',
  'eco_clock_leaf2',
  'rebuffer1971',
  'rebuffer2847',
  'rebuffer2848',
  'rebuffer2883',
  'rebuffer2884',
  'rebuffer3096',
  'rebuffer3121',
  'rebuffer3182',
  'rebuffer707',
  'remap3245',
  'remap3246',
  'remap3247',
  'remap3248',
  'remap3249',
  'remap3250',
  'remap3251',
  'remap3254',
  'remap3255',
  'remap3256',
  'remap3257',
  'remap3258',
  'remap3259',
  'remap3260',
  'remap3261',
  'remap3264',
  'remap3269',
  'remap3270',
  'remap3271',
  'remap3272',
  'remap3650',
  'remap3651',
  'remap3652',
  'u_out_stream.far_reach\[0\]$_DFF_PP0_',
  'u_out_stream.far_reach\[1\]$_DFF_PP0_',
  'u_out_stream.far_reach\[2\]$_DFF_PP0_',
  'u_out_stream.far_reach\[3\]$_DFF_PP0_',
  'u_out_stream.far_reach\[4\]$_DFF_PP0_',
  'u_out_stream.far_reach\[5\]$_DFF_PP0_',
  'u_out_stream.far_reach\[6\]$_DFF_PP0_',
  'u_out_stream.far_reach\[7\]$_DFF_PP0_',
  'u_out_stream.frame\[0\]$_DFFE_PP0P_',
  'u_out_stream.frame\[1\]$_DFFE_PP0P_',
  'u_out_stream.frame\[2\]$_DFFE_PP0P_',
  'u_out_stream.frame\[3\]$_DFFE_PP0P_',
  'u_out_stream.frame\[4\]$_DFFE_PP0P_',
  'u_out_stream.frame\[5\]$_DFFE_PP0P_',
  'u_out_stream.frame\[6\]$_DFFE_PP0P_',
  'u_out_stream.frame\[7\]$_DFFE_PP0P_',
  'u_out_stream.frame_ended$_DFF_PP0_',
  'u_out_stream.frame_err\[0\]$_DFF_PP0_',
  'u_out_stream.frame_err\[1\]$_DFF_PP0_',
  'u_out_stream.frame_err\[2\]$_DFF_PP0_',
  'u_out_stream.frame_err\[3\]$_DFF_PP0_',
  'u_out_stream.lead\[0\]$_DFFE_PP0P_',
  'u_out_stream.lead\[1\]$_DFFE_PP0P_',
  'u_out_stream.lead\[2\]$_DFFE_PP0P_',
  'u_out_stream.lead\[3\]$_DFFE_PP0P_',
  'u_out_stream.lead\[4\]$_DFFE_PP0P_',
  'u_out_stream.lead\[5\]$_DFFE_PP0P_',
  'u_out_stream.lead\[6\]$_DFFE_PP0P_',
  'u_out_stream.lead\[7\]$_DFFE_PP0P_',
  'u_out_stream.lead\[8\]$_DFFE_PP0P_',
  'u_out_stream.near_flags\[0\]$_DFF_PP0_',
  'u_out_stream.near_flags\[1\]$_DFF_PP0_',
]
reason = "functional ECO of review R34 on the routed top: the registers of the old frame flags and their dead cones are removed, the new flags and lead come with their cones, scan stitching and clock, reset and scan-enable taps, a clock leaf where no leaf within reach had room, and the repairs of the new nets replace some of their buffers"
