# ------------------------------------------------------------------
# ocelot_sre_1_2.toml
# Sign-off configuration of release 1.2, the restore check ECO
# ------------------------------------------------------------------

include  = ["signoff/ocelot_sre.limits.toml", "signoff/ocelot_sre.common.toml"]
design   = "eco/release_1_2/design.json"
patience = 3

[files]
synth = "build/release_1_2/synth/ocelot_sre.v"
def   = "build/flow/results/asap7/ocelot_sre/eco_restore/6_final.def"
gds   = "build/flow/results/asap7/ocelot_sre/eco_restore/6_final.gds"

# ------------------------------------------------------------------
# Frozen against the release 1.1 layout
# ------------------------------------------------------------------
# Logic is not kept, because the change adds registers and new cones of
# logic, which the logic rule does not allow. Equivalence with the
# resynthesized netlist covers the logic instead. The cells that the patch
# removes are listed by name, and make checks the list against the patch.

[frozen]
start  = "build/flow/results/asap7/ocelot_sre/eco/6_final.def"
keep   = ["pins", "pin_order", "outline", "clock_tree", "placement"]
except = [
  # New registers of the restore check, new sinks of the clk_core tree
  "u_frame_sequencer.check_*",
  "u_frame_sequencer.job_froze*",
  "u_mask_cache.count_*",
  # Lockup latches where a chain enters and leaves a run of new registers
  "scan_lockup_restore_*",
  # Removed cells, written by scripts/frozen_except.py from the patch list
  "_049203_",
  "_049343_",
  "_049374_",
  "_049682_",
  "_049959_",
  "_050407_",
  "_050415_",
  "_050416_",
  "_050419_",
  "_050421_",
  "_050424_",
  "_050425_",
  "_050429_",
  "_050430_",
  "_050431_",
  "_050433_",
  "_050434_",
  "_050437_",
  "_050441_",
  "_050442_",
  "_050447_",
  "_050449_",
  "_050451_",
  "_050455_",
  "_050459_",
  "_050463_",
  "_050467_",
  "_050468_",
  "_050470_",
  "_050473_",
  "_050477_",
  "_050481_",
  "_050485_",
  "_050489_",
  "_050492_",
  "_051362_",
  "_051371_",
  "_051380_",
  "_051382_",
  "_051385_",
  "_051389_",
  "_051392_",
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
  "_051425_",
  "_051426_",
  "_051427_",
  "_051428_",
  "_051429_",
  "_051430_",
  "_051432_",
  "_051433_",
  "_051434_",
  "_051436_",
  "_051437_",
  "_051438_",
  "_051440_",
  "_051442_",
  "_051443_",
  "_051444_",
  "_051445_",
  "_051447_",
  "_051449_",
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
  "_051468_",
  "_051469_",
  "_051470_",
  "_051471_",
  "_051472_",
  "_051473_",
  "_051474_",
  "_051475_",
  "_051477_",
  "_051558_",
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
  "_051619_",
  "_051620_",
  "_051621_",
  "_051622_",
  "_051624_",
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
  "_051667_",
  "_051673_",
  "_051674_",
  "_051677_",
  "_051678_",
  "_051680_",
  "_051681_",
  "_051683_",
  "_051685_",
  "_051686_",
  "_051688_",
  "_051689_",
  "_051690_",
  "_051691_",
  "_051695_",
  "_051696_",
  "_051698_",
  "_051699_",
  "_051700_",
  "_051703_",
  "_051705_",
  "_051706_",
  "_051708_",
  "_051712_",
  "_051713_",
  "_051714_",
  "_051717_",
  "_051718_",
  "_051720_",
  "_051721_",
  "_051722_",
  "_051723_",
  "_051724_",
  "_051726_",
  "_051727_",
  "_051729_",
  "_051731_",
  "_051732_",
  "_051733_",
  "_051734_",
  "_051736_",
  "_051737_",
  "_051739_",
  "_051741_",
  "_051742_",
  "_051743_",
  "_051744_",
  "_051745_",
  "_051746_",
  "_051747_",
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
  "_052920_",
  "_052924_",
  "_052926_",
  "_052929_",
  "_052932_",
  "_052935_",
  "_052936_",
  "_052937_",
  "_052938_",
  "_052940_",
  "_052945_",
  "_052946_",
  "_052947_",
  "_052948_",
  "_053248_",
  "_053250_",
  "_053252_",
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
  "_072783_",
  "_072786_",
  "_072787_",
  "_072788_",
  "_072790_",
  "_072791_",
  "_072792_",
  "_072793_",
  "_072795_",
  "_072796_",
  "_072797_",
  "_072798_",
  "_072799_",
  "_072800_",
  "_072802_",
  "_072803_",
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
  "_075430_",
  "_075431_",
  "_075432_",
  "_075433_",
  "_075434_",
  "_075435_",
  "_075436_",
  "_075437_",
  "_075439_",
  "_075440_",
  "_075441_",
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
  "_075949_",
  "_075950_",
  "_075954_",
  "_075961_",
  "_075962_",
  "_075963_",
  "_075964_",
  "_075965_",
  "_075966_",
  "_075968_",
  "_075988_",
  "_075989_",
  "_075990_",
  "_075991_",
  "_075993_",
  "_075994_",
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
  "_076384_",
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
  "_076502_",
  "_076503_",
  "_076504_",
  "_076505_",
  "_076506_",
  "_076507_",
  "_076509_",
  "_076510_",
  "_076511_",
  "_076512_",
  "_076513_",
  "_076514_",
  "_076516_",
  "_076530_",
  "_076539_",
  "_076566_",
  "_076567_",
  "_076568_",
  "_076572_",
  "_076574_",
  "_076664_",
  "_076674_",
  "_076803_",
  "_076804_",
  "_076806_",
  "hold10241",
  "hold10246",
  "hold10247",
  "hold10290",
  "hold5584",
  "hold5605",
  "rebuffer1330",
  "rebuffer1513",
  "rebuffer1934",
  "rebuffer2618",
  "rebuffer2645",
  "rebuffer2750",
  "rebuffer2752",
  "rebuffer2753",
  "rebuffer2758",
  "rebuffer2763",
  "rebuffer2783",
  "rebuffer2837",
  "rebuffer3546",
  "rebuffer3949",
  "rebuffer4329",
  "rebuffer4352",
  "rebuffer4355",
  "rebuffer4713",
  "rebuffer4721",
  "rebuffer4741",
  "rebuffer4805",
  "rebuffer4807",
  "rebuffer5035",
  "remap4882",
  "remap4889",
  "remap4890",
  "remap4931",
  "remap4932",
  # End of the removed cells
]
reason = "the new registers of the restore check and their lockup latches are new clock sinks, and the patch removes the old cones of the changed registers"

# ------------------------------------------------------------------
# Size of the change
# ------------------------------------------------------------------
# From the patch list: 1,369 new cells (1,223 gates and 146 registers) and
# 434 removed, up to four lockup latches for chains without two neighbouring
# core registers, and a quarter of the new cells again for repair buffers and
# hold cells. No start cell is resized or moved. The nets routed again are the
# new cells' nets and the start nets that the patch joins, with a tenth more
# for nets that the router moves around congestion.

[[goal]]
figure = "cells_added"
max    = 1715

[[goal]]
figure = "cells_removed"
max    = 434

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 3300
