# ------------------------------------------------------------------
# ocelot_sre_1_2.toml
# Sign-off configuration of release 1.2, the restore check ECO, on the layout
# that make releases builds from the release 1.2 commit
# ------------------------------------------------------------------

include  = ["signoff/ocelot_sre.limits.toml", "signoff/ocelot_sre.common.toml"]
design   = "releases/design_1_2.json"
patience = 3

# ------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["build/releases/src/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["build/releases/src/constraints/shift.sdc"]

[files]
synth = "build/releases/src/build/release_1_2/synth/ocelot_sre.v"
def   = "build/releases/src/build/flow/results/asap7/ocelot_sre/eco_restore/6_final.def"
gds   = "build/releases/src/build/flow/results/asap7/ocelot_sre/eco_restore/6_final.gds"

# ------------------------------------------------------------------
# Frozen against the release 1.1 layout
# ------------------------------------------------------------------
# Logic is not kept, because the change adds registers and new cones of
# logic, which the logic rule does not allow. Equivalence with the
# resynthesized netlist covers the logic instead. The cells that the patch
# removes are listed by name, and make checks the list against the patch.

[frozen]
start  = "build/releases/src/build/flow/results/asap7/ocelot_sre/eco/6_final.def"
keep   = ["pins", "pin_order", "outline", "clock_tree", "placement"]
except = [
  # New registers of the restore check, new sinks of the clk_core tree
  "u_frame_sequencer.check_*",
  "u_frame_sequencer.job_froze*",
  "u_mask_cache.count_*",
  # Lockup latches where a chain enters and leaves a run of new registers
  "scan_lockup_restore_*",
  # Leaf buffers of the new registers, on the input nets of start leaf buffers
  "clkbuf_restore_*",
  # Removed cells, written from the patch list by scripts/frozen_except.py of
  # the release 1.2 commit
  "_049191_",
  "_049194_",
  "_049195_",
  "_049196_",
  "_049197_",
  "_049199_",
  "_049200_",
  "_049201_",
  "_049203_",
  "_049316_",
  "_049342_",
  "_049343_",
  "_049344_",
  "_049345_",
  "_049346_",
  "_049347_",
  "_049348_",
  "_049349_",
  "_049350_",
  "_049351_",
  "_049352_",
  "_049353_",
  "_049354_",
  "_049355_",
  "_049356_",
  "_049357_",
  "_049358_",
  "_049359_",
  "_049360_",
  "_049361_",
  "_049362_",
  "_049363_",
  "_049364_",
  "_049365_",
  "_049366_",
  "_049367_",
  "_049368_",
  "_049370_",
  "_049371_",
  "_049373_",
  "_049374_",
  "_049669_",
  "_049670_",
  "_049671_",
  "_049682_",
  "_049957_",
  "_049959_",
  "_050399_",
  "_050400_",
  "_050401_",
  "_050402_",
  "_050403_",
  "_050405_",
  "_050406_",
  "_050407_",
  "_050412_",
  "_050413_",
  "_050414_",
  "_050415_",
  "_050416_",
  "_050417_",
  "_050418_",
  "_050419_",
  "_050421_",
  "_050424_",
  "_050425_",
  "_050426_",
  "_050427_",
  "_050429_",
  "_050430_",
  "_050431_",
  "_050433_",
  "_050434_",
  "_050435_",
  "_050437_",
  "_050440_",
  "_050441_",
  "_050442_",
  "_050444_",
  "_050445_",
  "_050447_",
  "_050448_",
  "_050449_",
  "_050451_",
  "_050452_",
  "_050453_",
  "_050455_",
  "_050456_",
  "_050457_",
  "_050459_",
  "_050460_",
  "_050461_",
  "_050463_",
  "_050467_",
  "_050468_",
  "_050470_",
  "_050471_",
  "_050473_",
  "_050474_",
  "_050475_",
  "_050477_",
  "_050478_",
  "_050479_",
  "_050481_",
  "_050482_",
  "_050483_",
  "_050485_",
  "_050486_",
  "_050487_",
  "_050489_",
  "_050490_",
  "_050492_",
  "_051362_",
  "_051363_",
  "_051364_",
  "_051365_",
  "_051366_",
  "_051367_",
  "_051368_",
  "_051369_",
  "_051370_",
  "_051371_",
  "_051372_",
  "_051373_",
  "_051374_",
  "_051375_",
  "_051376_",
  "_051377_",
  "_051378_",
  "_051379_",
  "_051380_",
  "_051381_",
  "_051382_",
  "_051383_",
  "_051384_",
  "_051385_",
  "_051386_",
  "_051387_",
  "_051388_",
  "_051389_",
  "_051390_",
  "_051391_",
  "_051392_",
  "_051393_",
  "_051394_",
  "_051395_",
  "_051396_",
  "_051397_",
  "_051398_",
  "_051399_",
  "_051400_",
  "_051401_",
  "_051402_",
  "_051403_",
  "_051404_",
  "_051405_",
  "_051406_",
  "_051407_",
  "_051408_",
  "_051409_",
  "_051410_",
  "_051411_",
  "_051412_",
  "_051413_",
  "_051414_",
  "_051415_",
  "_051416_",
  "_051417_",
  "_051418_",
  "_051419_",
  "_051420_",
  "_051421_",
  "_051422_",
  "_051423_",
  "_051424_",
  "_051425_",
  "_051426_",
  "_051427_",
  "_051428_",
  "_051429_",
  "_051430_",
  "_051431_",
  "_051432_",
  "_051433_",
  "_051434_",
  "_051435_",
  "_051436_",
  "_051437_",
  "_051438_",
  "_051439_",
  "_051440_",
  "_051441_",
  "_051442_",
  "_051443_",
  "_051444_",
  "_051445_",
  "_051446_",
  "_051447_",
  "_051448_",
  "_051449_",
  "_051450_",
  "_051451_",
  "_051452_",
  "_051453_",
  "_051454_",
  "_051455_",
  "_051456_",
  "_051457_",
  "_051458_",
  "_051459_",
  "_051460_",
  "_051461_",
  "_051462_",
  "_051463_",
  "_051464_",
  "_051465_",
  "_051466_",
  "_051467_",
  "_051468_",
  "_051469_",
  "_051470_",
  "_051471_",
  "_051472_",
  "_051473_",
  "_051474_",
  "_051475_",
  "_051476_",
  "_051477_",
  "_051557_",
  "_051558_",
  "_051560_",
  "_051561_",
  "_051562_",
  "_051565_",
  "_051566_",
  "_051567_",
  "_051568_",
  "_051569_",
  "_051570_",
  "_051571_",
  "_051572_",
  "_051573_",
  "_051574_",
  "_051575_",
  "_051576_",
  "_051577_",
  "_051578_",
  "_051579_",
  "_051580_",
  "_051581_",
  "_051582_",
  "_051583_",
  "_051584_",
  "_051585_",
  "_051586_",
  "_051587_",
  "_051588_",
  "_051589_",
  "_051590_",
  "_051591_",
  "_051592_",
  "_051593_",
  "_051594_",
  "_051595_",
  "_051596_",
  "_051597_",
  "_051598_",
  "_051599_",
  "_051600_",
  "_051601_",
  "_051602_",
  "_051603_",
  "_051604_",
  "_051605_",
  "_051606_",
  "_051607_",
  "_051608_",
  "_051609_",
  "_051610_",
  "_051611_",
  "_051612_",
  "_051613_",
  "_051615_",
  "_051616_",
  "_051617_",
  "_051618_",
  "_051619_",
  "_051620_",
  "_051621_",
  "_051622_",
  "_051623_",
  "_051624_",
  "_051625_",
  "_051626_",
  "_051627_",
  "_051628_",
  "_051629_",
  "_051630_",
  "_051631_",
  "_051632_",
  "_051633_",
  "_051634_",
  "_051635_",
  "_051636_",
  "_051637_",
  "_051664_",
  "_051665_",
  "_051666_",
  "_051667_",
  "_051668_",
  "_051669_",
  "_051670_",
  "_051671_",
  "_051672_",
  "_051673_",
  "_051674_",
  "_051675_",
  "_051676_",
  "_051677_",
  "_051678_",
  "_051679_",
  "_051680_",
  "_051681_",
  "_051682_",
  "_051683_",
  "_051684_",
  "_051685_",
  "_051686_",
  "_051687_",
  "_051688_",
  "_051689_",
  "_051690_",
  "_051691_",
  "_051692_",
  "_051693_",
  "_051694_",
  "_051695_",
  "_051696_",
  "_051697_",
  "_051698_",
  "_051699_",
  "_051700_",
  "_051703_",
  "_051704_",
  "_051705_",
  "_051706_",
  "_051707_",
  "_051708_",
  "_051710_",
  "_051711_",
  "_051712_",
  "_051713_",
  "_051714_",
  "_051715_",
  "_051716_",
  "_051717_",
  "_051718_",
  "_051719_",
  "_051720_",
  "_051721_",
  "_051722_",
  "_051723_",
  "_051724_",
  "_051726_",
  "_051727_",
  "_051729_",
  "_051730_",
  "_051731_",
  "_051732_",
  "_051733_",
  "_051734_",
  "_051735_",
  "_051736_",
  "_051737_",
  "_051738_",
  "_051739_",
  "_051741_",
  "_051742_",
  "_051743_",
  "_051744_",
  "_051745_",
  "_051746_",
  "_051747_",
  "_052364_",
  "_052365_",
  "_052367_",
  "_052369_",
  "_052371_",
  "_052373_",
  "_052375_",
  "_052377_",
  "_052379_",
  "_052916_",
  "_052918_",
  "_052919_",
  "_052920_",
  "_052921_",
  "_052922_",
  "_052923_",
  "_052924_",
  "_052925_",
  "_052926_",
  "_052927_",
  "_052928_",
  "_052929_",
  "_052930_",
  "_052931_",
  "_052932_",
  "_052933_",
  "_052934_",
  "_052935_",
  "_052936_",
  "_052937_",
  "_052938_",
  "_052939_",
  "_052940_",
  "_052945_",
  "_052946_",
  "_052947_",
  "_052948_",
  "_053247_",
  "_053248_",
  "_053249_",
  "_053250_",
  "_053251_",
  "_053252_",
  "_053253_",
  "_053254_",
  "_067750_",
  "_067751_",
  "_067752_",
  "_067753_",
  "_067754_",
  "_067755_",
  "_067756_",
  "_067757_",
  "_067758_",
  "_067759_",
  "_067760_",
  "_067761_",
  "_067762_",
  "_072777_",
  "_072780_",
  "_072783_",
  "_072786_",
  "_072787_",
  "_072788_",
  "_072789_",
  "_072790_",
  "_072791_",
  "_072792_",
  "_072793_",
  "_072794_",
  "_072795_",
  "_072796_",
  "_072797_",
  "_072798_",
  "_072799_",
  "_072800_",
  "_072801_",
  "_072802_",
  "_072803_",
  "_072804_",
  "_072805_",
  "_072806_",
  "_072807_",
  "_072808_",
  "_072809_",
  "_072810_",
  "_072935_",
  "_072936_",
  "_072937_",
  "_074035_",
  "_074036_",
  "_074037_",
  "_075419_",
  "_075420_",
  "_075421_",
  "_075422_",
  "_075423_",
  "_075424_",
  "_075425_",
  "_075426_",
  "_075427_",
  "_075428_",
  "_075429_",
  "_075430_",
  "_075431_",
  "_075432_",
  "_075433_",
  "_075434_",
  "_075435_",
  "_075436_",
  "_075437_",
  "_075438_",
  "_075439_",
  "_075440_",
  "_075441_",
  "_075935_",
  "_075936_",
  "_075937_",
  "_075938_",
  "_075939_",
  "_075940_",
  "_075941_",
  "_075942_",
  "_075943_",
  "_075944_",
  "_075945_",
  "_075946_",
  "_075947_",
  "_075948_",
  "_075949_",
  "_075950_",
  "_075951_",
  "_075952_",
  "_075953_",
  "_075954_",
  "_075955_",
  "_075956_",
  "_075957_",
  "_075958_",
  "_075959_",
  "_075960_",
  "_075961_",
  "_075962_",
  "_075963_",
  "_075964_",
  "_075965_",
  "_075966_",
  "_075967_",
  "_075968_",
  "_075975_",
  "_075976_",
  "_075977_",
  "_075978_",
  "_075979_",
  "_075980_",
  "_075981_",
  "_075982_",
  "_075983_",
  "_075984_",
  "_075985_",
  "_075986_",
  "_075987_",
  "_075988_",
  "_075989_",
  "_075990_",
  "_075991_",
  "_075992_",
  "_075993_",
  "_075994_",
  "_075995_",
  "_075996_",
  "_075997_",
  "_075998_",
  "_075999_",
  "_076000_",
  "_076001_",
  "_076002_",
  "_076003_",
  "_076256_",
  "_076261_",
  "_076262_",
  "_076269_",
  "_076307_",
  "_076308_",
  "_076309_",
  "_076310_",
  "_076342_",
  "_076343_",
  "_076344_",
  "_076379_",
  "_076380_",
  "_076381_",
  "_076382_",
  "_076383_",
  "_076384_",
  "_076385_",
  "_076386_",
  "_076387_",
  "_076388_",
  "_076389_",
  "_076495_",
  "_076496_",
  "_076497_",
  "_076498_",
  "_076499_",
  "_076500_",
  "_076501_",
  "_076502_",
  "_076503_",
  "_076504_",
  "_076505_",
  "_076506_",
  "_076507_",
  "_076508_",
  "_076509_",
  "_076510_",
  "_076511_",
  "_076512_",
  "_076513_",
  "_076514_",
  "_076516_",
  "_076530_",
  "_076538_",
  "_076539_",
  "_076565_",
  "_076566_",
  "_076567_",
  "_076568_",
  "_076572_",
  "_076573_",
  "_076574_",
  "_076661_",
  "_076664_",
  "_076670_",
  "_076671_",
  "_076672_",
  "_076674_",
  "_076803_",
  "_076804_",
  "_076805_",
  "_076806_",
  "hold10241",
  "hold10246",
  "hold10247",
  "hold10290",
  "hold5584",
  "hold5605",
  "rebuffer1164",
  "rebuffer1282",
  "rebuffer1330",
  "rebuffer1404",
  "rebuffer1448",
  "rebuffer1495",
  "rebuffer1513",
  "rebuffer1934",
  "rebuffer2090",
  "rebuffer2264",
  "rebuffer2280",
  "rebuffer2618",
  "rebuffer2645",
  "rebuffer2750",
  "rebuffer2752",
  "rebuffer2753",
  "rebuffer2755",
  "rebuffer2758",
  "rebuffer2763",
  "rebuffer2783",
  "rebuffer2837",
  "rebuffer3546",
  "rebuffer3948",
  "rebuffer3949",
  "rebuffer4329",
  "rebuffer4352",
  "rebuffer4355",
  "rebuffer4405",
  "rebuffer4582",
  "rebuffer4583",
  "rebuffer4584",
  "rebuffer4585",
  "rebuffer4586",
  "rebuffer4664",
  "rebuffer4712",
  "rebuffer4713",
  "rebuffer4720",
  "rebuffer4721",
  "rebuffer4722",
  "rebuffer4741",
  "rebuffer4805",
  "rebuffer4807",
  "rebuffer5035",
  "remap4882",
  "remap4883",
  "remap4889",
  "remap4890",
  "remap4891",
  "remap4892",
  "remap4931",
  "remap4932",
  # End of the removed cells
]
reason = "the new registers of the restore check, their lockup latches and their leaf buffers are new clock tree cells and sinks, and the patch removes the old cones of the changed registers"

# ------------------------------------------------------------------
# Size of the change
# ------------------------------------------------------------------
# From the patch list: 1,950 new cells (1,804 gates and 146 registers) and
# 681 removed, up to four lockup latches for chains without two neighbouring
# core registers, and a quarter of the new cells again (488) for the clock leaf
# buffers of the new registers (one for each group of up to eight that share
# an 8 um square), repair buffers and hold cells. No start cell is resized or
# moved. The nets routed again are the patch list's 2,141 new nets and 1,438
# changed start nets, one start net for each of the 438 pins that the flow
# joins on the new registers, two nets for each of the 492 cells of the margin,
# and a tenth more for nets that the router moves around congestion.

[[goal]]
figure = "cells_added"
max    = 2442

[[goal]]
figure = "cells_removed"
max    = 681

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 5501
