run,stage reached,WNS (ps),TNS (ps),hold (ps),overflow (tracks),DRC count,standard-cell area (um2)
slice-01 first outline 122.04 x 213.57 channel 14.0 um partial 50%,placement,18.2,0,8.1,613,,9656
slice-02 north pins gathered over the channel,placement,16.4,0,11.1,1818,,9651
slice-03 channel 20.3 um partial 70%,placement,-1355.3,-58436.9,,27829,,9635
slice-04 channel 28.1 um partial 70%,placement,-1749.8,-95292.3,,107449,,9641
slice-05 channel 14.0 um no blockage,placement,-452.2,-2394.0,,18389,,
slice-06 memory columns soft-blocked channel partial 50%,placement,-715.5,-1814.7,,1444,,
slice-07 memory block and channel soft-blocked,placement,20.7,0,4.9,160,,
slice-08 strips beside the upper row soft-blocked,placement,35.5,0,3.7,151,,
slice-09 channel 20.3 um,placement,38.7,0,4.6,88,,
slice-10 outline 122.04 x 219.78 for 53%,placement,39.4,0,1.5,91,,9458
slice-11 sources as laid out (51765 cells),placement,23.0,0,1.9,68,,9455
slice-12 clock tree and repair (setup and hold),clock tree,32.3,0,10.0,,,
top-01 outline 537.19 x 359.10 pins spread down the east edge,placement,-380.6,-3500.4,-7.1,84,,5298
top-02 chains by horizontal bands,placement,-2282.3,-30947.1,5.1,71,,
top-03 slice channels soft-blocked and result pins gathered,placement,-1041.3,-99040.5,4.9,65,,
top-04 result pins gathered channels open,placement,-609.4,-3365.1,4.2,62,,5429
slice-13 channel 19.9 um and no clock inverters in data paths,placement,12.7,0,-3.4,107,,9449
slice-14 clock tree and repair (setup and hold),clock tree,26.3,0,10.0,,,
top-05 slice views from the 19.9 um channel run,placement,-289.1,-2690.3,5.0,59,,5489
slice-15 pin channel under a soft blockage,global route,26.9,0,11.3,140,,
slice-16 no rows in the pin channel,global route,24.6,0,11.7,56,,
slice-17 M5 straps cut back from the channel; pins 48 nm wide,detailed route,27.9,0,7.0,87,1394,
slice-18 pins one track wide; outline 122.04 x 219.78 um; sign-off,final GDS,40.7,0,7.2,87,0,10272
slice-19 outline from the netlist 121.77 x 219.24 um; sign-off,final GDS,53.2,0,4.8,225,0,10220
slice-20 VALUE_LANES 8; outline 113.18 x 203.58 um; sign-off,final GDS,43.6,0,3.8,202,0,8246
top-06 grid under the bumps; nearest-flop chains; netlist of top-05,placement,-248.8,-13788.1,2.6,107,,5526
top-07 top RTL with registered handshakes; 8-lane slice,placement,-265.5,-265.5,-7.1,193,,6688
top-08 query bus registered beside each slice; 13 core scan chains,placement,-1698.9,-11168.2,-5.5,79,,7137
top-09 output stage reports a taken word a cycle later,placement,-686.5,-3658.1,-7.2,73,,7118
top-10 loader reads registered copies of ready and the buffer releases,placement,126.1,0,-6.3,255,,7120
top-11 reset last and user; memory clock buffers; loader region; petal chains; routed,final GDS,41.9,0,8.8,87,0,9437
slice-21 scan chains by clock leaf; memories 70 ps early; HB delay cells,final GDS,47.6,0,10.7,143,0,7835
top-12 crosstalk guard off; memories 70 ps early; views of slice-20,route,-16.0,,7.7,,0,
top-13 as top-12 with the views of slice-21 and HB delay cells,final GDS,44.8,0,8.8,966,0,6169
slice-eco-1 threshold swaps on 37 cells at 1250 ps,final GDS,20.1,0,7.3,143,0,7835
top-eco-1 views of slice-eco-1; one delay cell for hold at 1250 ps,final GDS,39.4,0,4.9,966,0,6169
slice-22a memory clocks gated and aimed at the slow corner; port buffers BUFx2 held (trial),final GDS,27.6,0,4.0,,0,
slice-22b memory clocks aimed 50 ps ahead at the fast corner (trial),final GDS,40.9,0,9.9,,0,
slice-22c input hold budget of 24 ps (trial),final GDS,50.2,0,10.2,,0,
slice-22d no tap on the port's net; gates fed from beside their taps; gated pipelines (trial),final GDS,27.7,0,11.4,290,0,
top-14a memory gates; port buffers; slice with hold budget (trial),final GDS,,,9.1,,0,
top-14b memory feeds and a 40 ps skew bound; release 1.0 RTL (trial),final GDS,,,7.0,,0,
top-14c as top-14b with the gated pipelines (trial),final GDS,,,11.2,,0,
top-14d memory feeds without a skew bound (trial),final GDS,,,4.9,,0,
top-14e memory feeds with a 100 ps skew bound (trial),final GDS,,,7.6,,0,
top-14f as top-14c with gates of ICGx4 or larger and slew repair after hold (trial),final GDS,3.6,0,11.3,,0,
slice-22 release 1.1 base (commit bdb5245),final GDS,27.7,0,11.4,290,0,7785
top-14 release 1.1 base; 20 ps of setup margin (commit bdb5245),final GDS,36.6,0,10.4,138,0,
slice-eco-2 threshold swaps on 183 cells at 1250 ps,final GDS,19.9,0,11.4,290,0,7785
top-eco-2 views of slice-eco-2; threshold swaps on 5 cells at 1250 ps,final GDS,37.0,0,11.4,138,0,
top-15a estimates by rules from the tree on; hold margin 10 ps; top-14 placement (trial),global route,54.6,0,10.0,,,
top-15b rules from placement on; no buffering in timing-driven placement (trial),global route,16.8,0,11.6,,,
top-15d as top-15a with scan chains reordered by clock leaf (trial),global route,50.7,0,10.3,,,
top-15h rules from placement on; chains reordered (trial),global route,-6.7,0,11.4,,,
top-15t as top-15d with a hold margin of 12 ps (trial),global route,52.9,0,12.7,,,
top-15q as top-15t with early gated branches trimmed after global route (trial),global route,52.9,0,12.7,,,
top-15r as top-15q with the scan enable's tree rebuilt after placement (trial),global route,31.9,0,12.2,,,
top-15g as top-15t on the netlist with 424 more registers gated (trial),global route,40.1,0,12.3,,,
slice-23 release 1.1 base; as slice-22 (commit 3d4548e),final GDS,27.7,0,11.4,290,0,7785
top-15 release 1.1 base; estimates by rules; chains by leaf; early gated branches trimmed (commit 3d4548e),final GDS,42.7,0,12.5,,0,5725
slice-eco-3 threshold swaps on 183 cells at 1250 ps; as slice-eco-2,final GDS,19.9,0,11.4,290,0,7785
top-eco-3 views of slice-eco-3; no edit at 1250 ps,final GDS,41.2,0,6.0,,0,5725
top-16a netlist of 8763b06 (five more clock gates) with the flow of 3d4548e (trial),final GDS,45.9,0,,,,
top-16b as top-16a with clock gates copied by the tree builder (trial),final GDS,58.5,0,,,,5805
top-16c release netlist with clock gates copied by the tree builder (trial),final GDS,64.7,0,,,,5980
top-16d netlist with the group queue and bag table gated (trial),final GDS,38.9,0,,,,
top-16e as top-16d with the batch and start gates (trial),final GDS,41.3,0,,,,
top-16f top-16a's placement with the slices' clock pins fed after the tree (trial),final GDS,36.5,0,,,,5788
top-16g top-16d's placement with the slices' clock pins fed after the tree (trial),final GDS,39.4,0,,,,5883
top-16h as top-16g with the aim from the slice view's insertion delay (trial),final GDS,33.2,0,,,,5891
top-16i top-16e's placement with the slices' clock pins fed after the tree (trial),final GDS,47.0,0,,,,
top-16j top-15's placement with the slices' clock pins fed after the tree (trial),final GDS,52.9,0,,,,
top-16k top-16b's placement with the slices' clock pins off the net during the tree (trial),clock tree,,,,,,
top-16l top-16e's placement with the slices' clock pins fed after the tree; scan reorder of 5fc9c01 (trial),final GDS,53.3,0,,,,6000
top-16m top-16d's placement with the slices' clock pins fed after the tree; scan reorder of 5fc9c01 (trial),final GDS,34.4,0,,,,5925
top-16n top-16a's placement with the slices' clock pins fed after the tree; scan reorder of 5fc9c01 (trial),final GDS,52.8,0,,,,
top-16o top-16a's placement with the flow of 3d4548e and the scan reorder of 5fc9c01 (trial),final GDS,45.4,0,,,,
top-16p top-15's placement with the flow of 3d4548e and the scan reorder of 5fc9c01 (trial),final GDS,48.5,0,,,,
top-16q as top-16l with block pins no flops in the memory clock step (trial),final GDS,46.0,0,,,,5906
top-16r as top-16q with taps up to 260 ps before the aim and up to four feed buffers (trial),final GDS,44.8,0,,,,
slice-24 release 1.1 base; as slice-23 (commit 68089eb),final GDS,27.7,0,11.4,290,0,7785
top-16 release 1.1 base; four more clock gates; slices' clock pins fed after the tree; scan reorder and memory clocks mended (commit 68089eb),final GDS,46.0,0,13.6,,0,5906
slice-eco-4 threshold swaps on 183 cells at 1250 ps; as slice-eco-3,final GDS,19.9,0,11.4,290,0,7785
top-eco-4 views of slice-eco-4; no edit at 1250 ps,final GDS,30.3,0,13.6,,0,5906
slice-25 release 1.1 base with 20 spare clusters; as slice-24 (commit 4d6acf5),final GDS,56.6,0,10.8,362,0,7786
top-17a resynthesized netlist without spares; tree built (trial),placement,2.7,0,-7.6,680,,
top-17b release 1.1 netlist with the spares of top-17; tree built (trial),placement,96.5,0,-5.4,176,,
top-17c spares clear of halos only and one extra cluster (trial),final GDS,46.7,0,14.9,,0,
top-17d as top-17c with three extra clusters; sign-off latency 596.8 ps (trial),final GDS,46.2,0,9.8,,0,6038
slice-eco-5 threshold swaps on 82 cells at 1250 ps; as slice-eco-4 on slice-25,final GDS,25.9,0,10.8,362,0,7786
top-17 release 1.1 base with 75 spare clusters clear of pin edges; as top-16 (commit 4d6acf5),final GDS,59.8,0,10.9,,0,5820
top-eco-5 views of slice-eco-5; no edit at 1250 ps (commit c56f9b8),final GDS,42.8,0,10.9,,0,5820
fix-1 status fix on metal only: 7 spares and 31 gate pins rewired on top-eco-5 (commit c56f9b8),final GDS,45.0,0,11.0,,0,5820
fix770-1 status fix on metal only: the same round rewires 7 spares and 31 gate pins on top-17; DEF as fix-1 (commit 7775dc4),final GDS,62.1,0,11.0,,0,5820
