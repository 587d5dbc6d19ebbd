# write-back ECO on the routed database of release 1.1
[frozen]
start = "$base/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  # registers of the write-back, under their RTL names
  "g_bank*.u_bank.read_row*",
  "g_bank*.u_bank.slot_*",
  "g_bank*.u_bank.writeback_dropped*",
  "u_regs.counter[6]*",
  "u_regs.increment[6]*",
  # logic, clock gates and their delay cells, scan entry, isolation, repair and hold cells of the patch
  "eco_wb_*",
  # base logic that the patch leaves without loads, as scripts/eco_cones.py lists it (make eco-cones) on the
  # database of release 1.1
  "_091220_", "_091222_", "_091223_", "_095161_", "_095162_", "_102811_", "_102825_", "_102932_", "_102946_",
  "_103220_", "_103234_", "_106135_", "_106138_", "_106139_", "_106140_", "_106141_", "_106142_", "_106143_",
  "_106144_", "_106145_", "_106146_", "_106147_", "_106148_", "_106535_", "_106549_", "_106557_", "_106567_",
  "_107028_", "_107029_", "_107478_", "_107479_", "_110496_", "_110497_", "_110498_", "_110499_", "_113476_",
  "_113477_", "_113478_", "_113479_", "_113480_", "_113484_", "_113485_", "_113486_", "_113487_", "_114953_",
  "_114964_", "_116518_", "_116519_", "_116520_", "_116521_", "_116522_", "_116523_", "_116524_", "_116525_",
  "_116526_", "_117864_", "_117874_", "_117875_", "_117885_", "_118024_", "_118025_", "_118448_", "_118449_",
  "_118662_", "_118663_", "_119709_", "_119710_", "_119717_", "_119718_", "_119998_", "_119999_", "_120003_",
  "_120004_", "_120005_", "_120010_", "_120011_", "_120013_", "_120032_", "_120033_", "_120034_", "_120145_",
  "_120146_", "_120150_", "_120151_", "_120152_", "_120153_", "_120154_", "_120158_", "_120159_", "_120160_",
  "_120244_", "_120245_", "_120248_", "_120249_", "_120250_", "_120251_", "_120252_", "_120256_", "_120257_",
  "_120258_", "_120322_", "_120323_", "_120325_", "_120327_", "_120328_", "_120329_", "_120330_", "_120331_",
  "_120333_", "_120334_", "_120335_", "_120394_", "_120395_", "_120405_", "_120406_", "_120407_", "_120470_",
  "_120471_", "_120473_", "_120474_", "_120475_", "_120476_", "_120477_", "_120478_", "_120480_", "_120481_",
  "_120482_", "_120483_", "_120542_", "_120543_", "_120553_", "_120554_", "_120555_", "_120615_", "_120617_",
  "_120618_", "_120619_", "_120620_", "_120621_", "_120622_", "_120624_", "_120625_", "_120626_", "_120683_",
  "_120684_", "_120694_", "_120695_", "_120696_", "_120754_", "_120755_", "_120818_", "_120820_", "_120821_",
  "_120822_", "_120824_", "_120825_", "_120826_", "_120827_", "_120830_", "_120831_", "_120897_", "_120898_",
  "_120901_", "_120902_", "_120903_", "_120904_", "_120907_", "_120908_", "_120909_", "_120910_", "_120911_",
  "_120913_", "_120914_", "_120915_", "_120916_", "_120917_", "_120918_", "_120920_", "_120921_", "_120922_",
  "_120985_", "_120986_", "_121049_", "_121050_", "_121051_", "_121055_", "_121058_", "_121059_", "_121060_",
  "_121061_", "_121085_", "_121089_", "_121090_", "_121091_", "_121092_", "_121093_", "_121094_", "_121125_",
  "_121126_", "_121127_", "_121128_", "_121132_", "_121133_", "_121135_", "_121136_", "_121139_", "_121175_",
  "_121186_", "_121207_", "_121211_", "_121215_", "_121216_", "_121217_", "_121233_", "_121234_", "_121241_",
  "_121242_", "_121243_", "_121250_", "_121251_", "_121258_", "_121259_", "_121260_", "_121261_", "_121262_",
  "_121336_", "_121338_", "_121339_", "_121361_", "_121362_", "_121363_", "_121364_", "_121431_", "_121432_",
  "_121433_", "_121434_", "_126360_", "_126361_", "_129283_", "_129284_", "_131539_", "_131540_", "_131541_",
  "_131545_", "_131546_", "_131547_", "_131548_", "_131550_", "_131551_", "_131552_", "_132042_", "_132055_",
  "_132098_", "_132099_", "_135118_", "_135119_", "_135134_", "_135135_", "_136095_", "_136096_", "_136101_",
  "_136102_", "_136109_", "_136110_", "_136115_", "_136116_", "_136135_", "_136136_", "_136139_", "_136140_",
  "_136162_", "_136175_", "_136186_", "_136187_", "_136210_", "_136211_", "_136269_", "_136270_", "_136309_",
  "_136310_", "_136325_", "_136335_", "_136346_", "_136347_", "_136433_", "_136434_", "_136483_", "_136494_",
  "_136514_", "_136515_", "_136576_", "_136577_", "_136578_", "_136579_", "_136580_", "_136581_", "_136582_",
  "_136583_", "_136584_", "_136585_", "_136586_", "_136587_", "_136605_", "_136606_", "_136607_", "_136608_",
  "_136609_", "_136610_", "_136611_", "_136612_", "_136613_", "_136614_", "_136615_", "_136616_", "_136649_",
  "_136656_", "_136699_", "_136706_", "_136758_", "_136765_", "_136778_", "_136779_", "_136816_", "_136817_",
  "_137389_", "_137397_", "_137506_", "_137507_", "_139920_", "_139921_", "_139975_", "_139976_", "_140413_",
  "_140414_", "_140583_", "_140584_", "_141064_", "_141065_", "_141066_", "_141067_", "_141068_", "_141069_",
  "_141070_", "_141071_", "_141228_", "_141229_", "_141230_", "_141231_", "_141232_", "_141233_", "_141234_",
  "_142122_", "_142123_", "_142128_", "_142129_", "_142130_", "_142131_", "_142132_", "_142133_", "_142134_",
  "_145085_", "_145199_", "_145213_", "_145216_", "_145226_", "_145229_", "_145236_", "_145237_", "_145238_",
  "_145239_", "_145240_", "_145347_", "_145348_", "_145856_", "_145857_", "_146140_", "_146141_", "_146560_",
  "_146561_", "_146562_", "_146563_", "_146564_", "_146565_", "_146566_", "_146567_", "hold16746", "hold16887",
  "hold17029", "hold17145", "hold17212", "hold17371", "hold17387", "hold17727", "hold17737", "hold18116",
  "hold18417", "hold18442", "hold18497", "hold18568", "hold18822", "hold19061", "hold19429", "hold21510",
  "hold21798", "hold22177", "hold27151", "hold27257", "hold27258", "hold27417", "hold28517", "hold28980",
  "hold30092", "hold30757", "hold31471", "place11653", "place11654", "place11655", "place11656", "place11657",
  "place11658", "place11659", "place11660", "place11661", "place11860", "place11861", "place11862",
  "place11863", "place11864", "place11865", "place11962", "place12165", "place12201", "place12202",
  "place12203", "place12264", "place12265", "place12266", "place12379", "place12485", "place12501",
  "place12502", "place12503", "place13365", "place13366", "place13372", "place13373",
]
reason = "The correction write-back is a functional ECO on the released layout. Its registers keep their RTL names and every other cell that it adds is named eco_wb_. The listed base cells drove only logic that the new cones replace, so they are removed."

# The patch imports 3,085 cells from the resynthesized cones (540 flops, 16 clock gates, 2,529 logic cells with
# 154 isolation buffers). Clock gate copies, the slot's clock delay cells, scan entry buffers and the buffers in
# front of the slot's data add about 450, and repair adds about 2,100, most of them delay cells for the 50 ps of
# hold at the memory inputs and for the slot's later clock.
[[goal]]
figure = "cells_added"
max = 6500

[[goal]]
figure = "cells_removed"
max = 500

[[goal]]
figure = "cells_moved"
max = 0

# threshold-voltage swaps on the decoder's paths into the slot, which keep footprints
[[goal]]
figure = "cells_resized"
max = 1300

# nets on changed cells and on their row neighbours
[[goal]]
figure = "nets_rerouted"
max = 22000
