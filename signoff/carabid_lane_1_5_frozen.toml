# Written by flow/lane/eco_frozen.py from the ECO's list of changed cells (make eco-frozen-lane).
[frozen]
start = "build/carabid_lane_base/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  '_13228_',
  '_13230_',
  '_13231_',
  '_13232_',
  '_13240_',
  '_13567_',
  '_13911_',
  '_13912_',
  '_13913_',
  '_13915_',
  '_13916_',
  '_13918_',
  '_13919_',
  '_13920_',
  '_13921_',
  '_13922_',
  '_13923_',
  '_13924_',
  '_13925_',
  '_13928_',
  '_13929_',
  '_13930_',
  '_13931_',
  '_13932_',
  '_13933_',
  '_13934_',
  '_13935_',
  '_13936_',
  '_13937_',
  '_13938_',
  '_13939_',
  '_13940_',
  '_14156_',
  '_14222_',
  '_14226_',
  '_14227_',
  '_14228_',
  '_14230_',
  '_14231_',
  '_14232_',
  '_14233_',
  '_14377_',
  '_14378_',
  '_14379_',
  '_14380_',
  '_14383_',
  '_14861_',
  '_14862_',
  '_14863_',
  '_14864_',
  '_14865_',
  '_14866_',
  '_14868_',
  '_14869_',
  '_14870_',
  '_14871_',
  '_14872_',
  '_14873_',
  '_14874_',
  '_14875_',
  '_14876_',
  '_14877_',
  '_14878_',
  '_14879_',
  '_14880_',
  '_14881_',
  '_14882_',
  '_14883_',
  '_14884_',
  '_14885_',
  '_14887_',
  '_14888_',
  '_14889_',
  '_14890_',
  '_14891_',
  '_14938_',
  '_14939_',
  '_14940_',
  '_15050_',
  '_15051_',
  '_15052_',
  '_15232_',
  '_15291_',
  '_15304_',
  '_15305_',
  '_15374_',
  '_15642_',
  '_15691_',
  '_15692_',
  '_15693_',
  '_15694_',
  '_15695_',
  '_15732_',
  '_15733_',
  '_15734_',
  '_17625_',
  '_22047_',
  '_22048_',
  '_22114_',
  '_22115_',
  '_22116_',
  '_22117_',
  '_22120_',
  '_22121_',
  '_22122_',
  '_22123_',
  '_22126_',
  '_22127_',
  '_22128_',
  '_22129_',
  '_22130_',
  '_22131_',
  '_22132_',
  '_22133_',
  '_22196_',
  '_22241_',
  '_22242_',
  '_22770_',
  '_23056_',
  '_23059_',
  '_23060_',
  '_23062_',
  '_23063_',
  '_23064_',
  '_23067_',
  '_23068_',
  '_23069_',
  '_23070_',
  '_23071_',
  '_23072_',
  '_23089_',
  '_23090_',
  '_23091_',
  '_23092_',
  '_23093_',
  '_23095_',
  '_23097_',
  '_23098_',
  '_23099_',
  '_23100_',
  '_23101_',
  '_23102_',
  '_23105_',
  '_23107_',
  '_23110_',
  '_23111_',
  '_23112_',
  '_23113_',
  '_23114_',
  '_23115_',
  '_23117_',
  '_23119_',
  '_23120_',
  '_23121_',
  '_23124_',
  '_23125_',
  '_23126_',
  '_23129_',
  '_23130_',
  '_23131_',
  '_23133_',
  '_23135_',
  '_23136_',
  '_23137_',
  '_23139_',
  '_23141_',
  '_23142_',
  '_23143_',
  '_23144_',
  '_23145_',
  '_23146_',
  '_23147_',
  '_23151_',
  '_23152_',
  '_23153_',
  '_23154_',
  '_23155_',
  '_23156_',
  '_23157_',
  '_23159_',
  '_23161_',
  '_23162_',
  '_23164_',
  '_23165_',
  '_23168_',
  '_23170_',
  '_23171_',
  '_23172_',
  '_23173_',
  '_23174_',
  '_23175_',
  '_23176_',
  '_23177_',
  '_23178_',
  '_23179_',
  '_23180_',
  '_23182_',
  '_23183_',
  '_23184_',
  '_23185_',
  '_23186_',
  '_23187_',
  '_23188_',
  '_23190_',
  '_23192_',
  '_23193_',
  '_23194_',
  '_23195_',
  '_23196_',
  '_23197_',
  '_23198_',
  '_23199_',
  '_23201_',
  '_23202_',
  '_23203_',
  '_23205_',
  '_23207_',
  '_23209_',
  '_23210_',
  '_23211_',
  '_23212_',
  '_23215_',
  '_23216_',
  '_23217_',
  '_23218_',
  '_23219_',
  '_23220_',
  '_23221_',
  '_23222_',
  '_23223_',
  '_23224_',
  '_23225_',
  '_23226_',
  '_23227_',
  '_23228_',
  '_23229_',
  '_23230_',
  '_23231_',
  '_23232_',
  '_23233_',
  '_23234_',
  '_23235_',
  '_23236_',
  '_23237_',
  '_23238_',
  '_23239_',
  '_23240_',
  '_23241_',
  '_23242_',
  '_23243_',
  '_23244_',
  '_23245_',
  '_23246_',
  '_23247_',
  '_23248_',
  '_23249_',
  '_23250_',
  '_23251_',
  '_23252_',
  '_23253_',
  '_23254_',
  '_23255_',
  '_23256_',
  '_23257_',
  '_23258_',
  '_23259_',
  '_23260_',
  '_23261_',
  '_23262_',
  '_23263_',
  '_23264_',
  '_23265_',
  '_23266_',
  '_23267_',
  '_23268_',
  '_23269_',
  '_23270_',
  '_23271_',
  '_23272_',
  '_23273_',
  '_23274_',
  '_23275_',
  '_23276_',
  '_23277_',
  '_23278_',
  '_23279_',
  '_23280_',
  '_23281_',
  '_23282_',
  '_23283_',
  '_23284_',
  '_23285_',
  '_23286_',
  '_23287_',
  '_23288_',
  '_23289_',
  '_23290_',
  '_23291_',
  '_23292_',
  '_23293_',
  '_23294_',
  '_23295_',
  '_23296_',
  '_23297_',
  '_23298_',
  '_23299_',
  '_23300_',
  '_23301_',
  '_23302_',
  '_23303_',
  '_23304_',
  '_23305_',
  '_23306_',
  '_23307_',
  '_23308_',
  '_23309_',
  '_23310_',
  '_23311_',
  '_23312_',
  '_23313_',
  '_23314_',
  '_23315_',
  '_23316_',
  '_23317_',
  '_23318_',
  '_23319_',
  '_23320_',
  '_23321_',
  '_23322_',
  '_23323_',
  '_23324_',
  '_23325_',
  '_23326_',
  '_23327_',
  '_23328_',
  '_23329_',
  '_23330_',
  '_23331_',
  '_23332_',
  '_23333_',
  '_23334_',
  '_23335_',
  '_23336_',
  '_23337_',
  '_23338_',
  '_23339_',
  '_23340_',
  '_23341_',
  '_23342_',
  '_23343_',
  '_23344_',
  '_23345_',
  '_23346_',
  '_23347_',
  '_23348_',
  '_23349_',
  '_23350_',
  '_23351_',
  '_23352_',
  '_23353_',
  '_23354_',
  '_23355_',
  '_23356_',
  '_23357_',
  '_23358_',
  '_23359_',
  '_23360_',
  '_23361_',
  '_23362_',
  '_23363_',
  '_23364_',
  '_23365_',
  '_23366_',
  '_23367_',
  '_23368_',
  '_23369_',
  '_23370_',
  '_23371_',
  '_23372_',
  '_23373_',
  '_23374_',
  '_23375_',
  '_23376_',
  '_23377_',
  '_23378_',
  '_23379_',
  '_23380_',
  '_23381_',
  '_23382_',
  '_23383_',
  '_23384_',
  '_23385_',
  '_23386_',
  '_23387_',
  '_23388_',
  '_23389_',
  '_23390_',
  '_23391_',
  '_23392_',
  '_23393_',
  '_23394_',
  '_23395_',
  '_23396_',
  '_23397_',
  '_23398_',
  '_23399_',
  '_23400_',
  '_23401_',
  '_23402_',
  '_23403_',
  '_23404_',
  '_23405_',
  '_23406_',
  '_23407_',
  '_23408_',
  '_23409_',
  '_23410_',
  '_23411_',
  '_23412_',
  '_23413_',
  '_23414_',
  '_23415_',
  '_23416_',
  '_23417_',
  '_23418_',
  '_23419_',
  '_23420_',
  '_23642_',
  '_23643_',
  '_23644_',
  '_23645_',
  '_23646_',
  '_23647_',
  '_23648_',
  '_23649_',
  '_23650_',
  '_23651_',
  '_23652_',
  '_23653_',
  '_23654_',
  '_23655_',
  '_23656_',
  '_23657_',
  '_23658_',
  '_23659_',
  '_23660_',
  '_23661_',
  '_23662_',
  '_23663_',
  '_23664_',
  '_23665_',
  '_23666_',
  '_23667_',
  '_23668_',
  '_23669_',
  '_23670_',
  '_23671_',
  '_23672_',
  '_23673_',
  '_23674_',
  '_23675_',
  '_23676_',
  '_23954_',
  '_23955_',
  '_23956_',
  '_23957_',
  '_23958_',
  '_23959_',
  '_23960_',
  '_23961_',
  '_23962_',
  '_24291_',
  '_24292_',
  '_24293_',
  '_24294_',
  '_24295_',
  '_24296_',
  '_24297_',
  '_24298_',
  '_24299_',
  '_24300_',
  '_24352_',
  '_24353_',
  '_24354_',
  '_24513_',
  '_24514_',
  '_24515_',
  '_24516_',
  '_24707_',
  '_24717_',
  'eco_clock_leaf0',
  'eco_clock_leaf1',
  'eco_clock_leaf2',
  'fanout2697',
  'fanout2714',
  'fanout2715',
  'fanout2746',
  'fanout2747',
  'fanout2748',
  'fanout2749',
  'fanout2750',
  'fanout2751',
  'fanout2752',
  'fanout2753',
  'fanout2755',
  'fanout2756',
  'fanout2757',
  'fanout2758',
  'fanout2759',
  'fanout2763',
  'fanout2764',
  'fanout2765',
  'fanout2766',
  'fanout2767',
  'fanout2768',
  'fanout2769',
  'fanout2770',
  'fanout2771',
  'fanout2772',
  'fanout2842',
  'rebuffer1718',
  'rebuffer1719',
  'rebuffer1761',
  'rebuffer1762',
  'rebuffer1764',
  'rebuffer1766',
  'rebuffer1768',
  'rebuffer1772',
  'rebuffer1773',
  'rebuffer1774',
  'rebuffer1776',
  'rebuffer1777',
  'rebuffer1792',
  'rebuffer1793',
  'rebuffer1796',
  'rebuffer1797',
  'rebuffer1798',
  'rebuffer1799',
  'rebuffer1800',
  'rebuffer1801',
  'rebuffer1802',
  'rebuffer1803',
  'rebuffer1805',
  'rebuffer1806',
  'rebuffer1807',
  'rebuffer1808',
  'rebuffer1809',
  'rebuffer1810',
  'rebuffer1811',
  'rebuffer1813',
  'rebuffer1814',
  'rebuffer1820',
  'rebuffer1821',
  'rebuffer1822',
  'rebuffer1823',
  'rebuffer1824',
  'rebuffer1825',
  'rebuffer1826',
  'rebuffer1827',
  'rebuffer1828',
  'rebuffer1829',
  'rebuffer1830',
  'rebuffer1832',
  'rebuffer1833',
  'rebuffer1834',
  'rebuffer1837',
  'rebuffer1992',
  'rebuffer1993',
  'rebuffer1998',
  'rebuffer2000',
  'rebuffer2001',
  'rebuffer2002',
  'rebuffer2003',
  'rebuffer2014',
  'rebuffer2015',
  'rebuffer2016',
  'rebuffer2020',
  'rebuffer2021',
  'rebuffer2022',
  'rebuffer2023',
  'rebuffer452',
  'u_patch_gen.beat_before\[0\]$_DFF_PN1_',
  'u_patch_gen.beat_before\[1\]$_DFF_PN1_',
  'u_patch_gen.beat_before\[2\]$_DFF_PN1_',
  'u_patch_gen.beat_before\[3\]$_DFF_PN1_',
  'u_patch_gen.beat_before\[4\]$_DFF_PN1_',
  'u_patch_gen.beat_before\[5\]$_DFF_PN1_',
  'u_patch_gen.beat_before\[6\]$_DFF_PN1_',
  'u_patch_gen.beat_before\[7\]$_DFF_PN1_',
  'u_patch_gen.drop_held$_DFF_PN0_',
  'u_patch_gen.drop_held_frame\[0\]$_DFFE_PN0P_',
  'u_patch_gen.drop_held_frame\[1\]$_DFFE_PN0P_',
  'u_patch_gen.drop_held_frame\[2\]$_DFFE_PN0P_',
  'u_patch_gen.drop_held_frame\[3\]$_DFFE_PN0P_',
  'u_patch_gen.drop_held_frame\[4\]$_DFFE_PN0P_',
  'u_patch_gen.drop_held_frame\[5\]$_DFFE_PN0P_',
  'u_patch_gen.drop_held_frame\[6\]$_DFFE_PN0P_',
  'u_patch_gen.drop_held_frame\[7\]$_DFFE_PN0P_',
  'u_patch_gen.frames_due\[0\]$_DFFE_PN0P_',
  'u_patch_gen.frames_due\[1\]$_DFFE_PN0P_',
  'u_patch_gen.frames_due\[2\]$_DFFE_PN0P_',
  'u_patch_gen.gen_started$_DFFE_PN0P_',
  'u_patch_gen.last_beat\[0\]$_DFF_PN1_',
  'u_patch_gen.last_beat\[1\]$_DFF_PN1_',
  'u_patch_gen.last_beat\[2\]$_DFF_PN1_',
  'u_patch_gen.last_beat\[3\]$_DFF_PN1_',
  'u_patch_gen.last_beat\[4\]$_DFF_PN1_',
  'u_patch_gen.last_beat\[5\]$_DFF_PN1_',
  'u_patch_gen.last_beat\[6\]$_DFF_PN1_',
  'u_patch_gen.last_beat\[7\]$_DFF_PN1_',
  'u_patch_gen.mark_open$_DFF_PN0_',
  'u_patch_gen.marks_due\[0\]$_DFFE_PN0P_',
  'u_patch_gen.marks_due\[1\]$_DFFE_PN0P_',
  'u_patch_gen.marks_due\[2\]$_DFFE_PN0P_',
  'u_patch_gen.pend_frames\[0\]$_DFF_PN0_',
  'u_patch_gen.pend_frames\[1\]$_DFF_PN0_',
  'u_patch_gen.pend_frames\[2\]$_DFF_PN0_',
  'u_patch_gen.pend_lrows\[0\]$_DFF_PN0_',
  'u_patch_gen.pend_lrows\[1\]$_DFF_PN0_',
  'u_patch_gen.pend_lrows\[2\]$_DFF_PN0_',
  'u_patch_gen.pend_marks\[0\]$_DFF_PN0_',
  'u_patch_gen.pend_marks\[1\]$_DFF_PN0_',
  'u_patch_gen.pend_marks\[2\]$_DFF_PN0_',
  'u_patch_gen.row_waiting$_DFFE_PN0P_',
  'u_patch_gen.seen_seq\[0\]$_DFF_PN0_',
  'u_patch_gen.seen_seq\[1\]$_DFF_PN0_',
  'u_patch_gen.stream_frame\[0\]$_DFFE_PN0P_',
  'u_patch_gen.stream_frame\[1\]$_DFFE_PN0P_',
  'u_patch_gen.stream_frame\[2\]$_DFFE_PN0P_',
  'u_patch_gen.stream_frame\[3\]$_DFFE_PN0P_',
  'u_patch_gen.stream_frame\[4\]$_DFFE_PN0P_',
  'u_patch_gen.stream_frame\[5\]$_DFFE_PN0P_',
  'u_patch_gen.stream_frame\[6\]$_DFFE_PN0P_',
  'u_patch_gen.stream_frame\[7\]$_DFFE_PN0P_',
  'u_patch_gen.stream_started$_DFFE_PN0P_',
  'u_records.stale\[0\]$_DFFE_PN0P_',
  'u_records.stale\[1\]$_DFFE_PN0P_',
  'u_records.stale\[2\]$_DFFE_PN0P_',
]
reason = "functional ECO of release 1.5 on the routed lane of release 1.4: the registers that the fix removes and the dead cones of the changed logic go, the new and changed cones come with the new scan flops, their stitching and their clock, reset and scan-enable taps, and a clock leaf of its own where no leaf within reach had room"
