# Written by flow/top/eco_frozen.py from the ECO's list of changed cells (make eco-frozen).
[frozen]
start = "$build/base.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  '_07064_',
  '_07065_',
  '_07068_',
  '_07069_',
  '_07070_',
  '_07071_',
  '_07072_',
  '_07073_',
  '_07074_',
  '_07075_',
  '_07076_',
  '_07113_',
  '_07114_',
  '_07576_',
  '_08584_',
  '_08585_',
  '_08586_',
  '_08588_',
  '_08589_',
  '_08590_',
  '_08593_',
  '_08594_',
  '_08595_',
  '_08596_',
  '_08597_',
  '_08598_',
  '_08599_',
  '_08600_',
  '_08601_',
  '_08602_',
  '_08604_',
  '_08605_',
  '_08606_',
  '_08607_',
  '_08608_',
  '_08609_',
  '_09491_',
  '_10458_',
  '_10459_',
  '_10460_',
  '_10744_',
  '_11999_',
  '_12000_',
  '_12030_',
  '_12031_',
  '_12032_',
  '_12033_',
  '_12034_',
  '_12035_',
  '_12036_',
  '_12037_',
  '_12038_',
  '_12039_',
  '_12040_',
  '_12041_',
  '_12042_',
  '_12043_',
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
  '_12093_',
  '_12094_',
  '_12095_',
  '_12096_',
  '_12097_',
  '_12098_',
  '_12099_',
  '_12100_',
  '_12101_',
  '_12102_',
  '_12103_',
  '_12104_',
  '_12105_',
  '_12106_',
  '_12107_',
  '_12108_',
  '_12109_',
  '_12110_',
  '_12111_',
  '_12112_',
  '_12113_',
  '_12114_',
  '_12115_',
  '_12116_',
  '_12119_',
  '_12120_',
  '_12121_',
  '_12122_',
  '_12123_',
  '_12124_',
  '_12125_',
  '_12126_',
  '_12127_',
  '_12128_',
  '_12129_',
  '_12130_',
  '_12131_',
  '_12132_',
  '_12133_',
  '_12134_',
  '_12135_',
  '_12136_',
  '_12137_',
  '_12138_',
  '_12139_',
  '_12140_',
  '_12141_',
  '_12142_',
  '_12143_',
  '_12144_',
  '_12145_',
  '_12146_',
  'fanout2786',
  'rebuffer1898',
  'rebuffer2216',
  'rebuffer2832',
  'rebuffer2961',
  'rebuffer3293',
  'rebuffer3351',
  'rebuffer3791',
  'rebuffer692',
  'remap3206',
  'remap3344',
  'remap3345',
  'remap3346',
  'remap3347',
  'remap3690',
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
reason = "functional ECO of review R34 on the routed top: the registers of the old frame flags and their dead cones are removed, the new flags and lead come with their cones, scan stitching and clock, reset and scan-enable taps, and the repairs of the new nets replace some of their buffers"
