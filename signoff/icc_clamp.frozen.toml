# written by eco/frozen.py from the ECO stage's report of removed cells
[frozen]
start = "build/flow/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
reason = "the 440 cells listed are the release 1.0 logic in front of the changed registers, which the ECO replaces with the cones of the patched netlist"
except = [
  "_086540_",
  "_086542_",
  "_086543_",
  "_086544_",
  "_086545_",
  "_086546_",
  "_086547_",
  "_086548_",
  "_086549_",
  "_086550_",
  "_086551_",
  "_086552_",
  "_086553_",
  "_086554_",
  "_086556_",
  "_086558_",
  "_086559_",
  "_086560_",
  "_086561_",
  "_086562_",
  "_086563_",
  "_086564_",
  "_086565_",
  "_086566_",
  "_086567_",
  "_086568_",
  "_086569_",
  "_086570_",
  "_086572_",
  "_086574_",
  "_086575_",
  "_086576_",
  "_086577_",
  "_086578_",
  "_086579_",
  "_086580_",
  "_086581_",
  "_086582_",
  "_086583_",
  "_086584_",
  "_086585_",
  "_086586_",
  "_086769_",
  "_086772_",
  "_086773_",
  "_086775_",
  "_086776_",
  "_086777_",
  "_086778_",
  "_086779_",
  "_086782_",
  "_086783_",
  "_086784_",
  "_086786_",
  "_086787_",
  "_086788_",
  "_086789_",
  "_119190_",
  "_119194_",
  "_119199_",
  "_119203_",
  "_119204_",
  "_119205_",
  "_119206_",
  "_119207_",
  "_119208_",
  "_119210_",
  "_119211_",
  "_119212_",
  "_119213_",
  "_119214_",
  "_119215_",
  "_119217_",
  "_119218_",
  "_119219_",
  "_119220_",
  "_119221_",
  "_119222_",
  "_119223_",
  "_119225_",
  "_119226_",
  "_119228_",
  "_119229_",
  "_119230_",
  "_119231_",
  "_119232_",
  "_119233_",
  "_119234_",
  "_119235_",
  "_119236_",
  "_119237_",
  "_119238_",
  "_119239_",
  "_119240_",
  "_119241_",
  "_119242_",
  "_119243_",
  "_119244_",
  "_119245_",
  "_119247_",
  "_119249_",
  "_119250_",
  "_119251_",
  "_119252_",
  "_119253_",
  "_119254_",
  "_119255_",
  "_119256_",
  "_119258_",
  "_119261_",
  "_119262_",
  "_119263_",
  "_119264_",
  "_119265_",
  "_119268_",
  "_119270_",
  "_119271_",
  "_119272_",
  "_119273_",
  "_119274_",
  "_119275_",
  "_119276_",
  "_119277_",
  "_119278_",
  "_119279_",
  "_119280_",
  "_119281_",
  "_119282_",
  "_119283_",
  "_119284_",
  "_119286_",
  "_119287_",
  "_119289_",
  "_119290_",
  "_119291_",
  "_119292_",
  "_119293_",
  "_119294_",
  "_119295_",
  "_119296_",
  "_119297_",
  "_119298_",
  "_119299_",
  "_119300_",
  "_119301_",
  "_119302_",
  "_119303_",
  "_119304_",
  "_119305_",
  "_119306_",
  "_119307_",
  "_119308_",
  "_119309_",
  "_119310_",
  "_119311_",
  "_119312_",
  "_119313_",
  "_119314_",
  "_119315_",
  "_119316_",
  "_119317_",
  "_119318_",
  "_119319_",
  "_119320_",
  "_119321_",
  "_119322_",
  "_119323_",
  "_119324_",
  "_119325_",
  "_119326_",
  "_119327_",
  "_119328_",
  "_119329_",
  "_119330_",
  "_119331_",
  "_119332_",
  "_119334_",
  "_119335_",
  "_119336_",
  "_119337_",
  "_119338_",
  "_119339_",
  "_119340_",
  "_119341_",
  "_119342_",
  "_119343_",
  "_119344_",
  "_119345_",
  "_119347_",
  "_119348_",
  "_119349_",
  "_119350_",
  "_119351_",
  "_119352_",
  "_119353_",
  "_119354_",
  "_119355_",
  "_119356_",
  "_119357_",
  "_119358_",
  "_119359_",
  "_119360_",
  "_119361_",
  "_119362_",
  "_119363_",
  "_119364_",
  "_119365_",
  "_119366_",
  "_119367_",
  "_119368_",
  "_119369_",
  "_119370_",
  "_119371_",
  "_119372_",
  "_119373_",
  "_119374_",
  "_119375_",
  "_119376_",
  "_119377_",
  "_119378_",
  "_119379_",
  "_119380_",
  "_119381_",
  "_119382_",
  "_119383_",
  "_119384_",
  "_119385_",
  "_119386_",
  "_119387_",
  "_119388_",
  "_119389_",
  "_119390_",
  "_119391_",
  "_119392_",
  "_119393_",
  "_119394_",
  "_119395_",
  "_119396_",
  "_119397_",
  "_119398_",
  "_119399_",
  "_119400_",
  "_119401_",
  "_119402_",
  "_119403_",
  "_119404_",
  "_119405_",
  "_119406_",
  "_119407_",
  "_119408_",
  "_119409_",
  "_119410_",
  "_119412_",
  "_119413_",
  "_119414_",
  "_119415_",
  "_119416_",
  "_119417_",
  "_119418_",
  "_119419_",
  "_119420_",
  "_119421_",
  "_119422_",
  "_119423_",
  "_119424_",
  "_119425_",
  "_119426_",
  "_119427_",
  "_119428_",
  "_119429_",
  "_119430_",
  "_119431_",
  "_119432_",
  "_119433_",
  "_119434_",
  "_119435_",
  "_119436_",
  "_119437_",
  "_119438_",
  "_119439_",
  "_119440_",
  "_119441_",
  "_119442_",
  "_119443_",
  "_119444_",
  "_119445_",
  "_119446_",
  "_119447_",
  "_119448_",
  "_119449_",
  "_119450_",
  "_119451_",
  "_119452_",
  "_119453_",
  "_119454_",
  "_119455_",
  "_119456_",
  "_119457_",
  "_119458_",
  "_119459_",
  "_119460_",
  "_119461_",
  "_119462_",
  "_119463_",
  "_119464_",
  "_119465_",
  "_119466_",
  "_119467_",
  "_119468_",
  "_119469_",
  "_119470_",
  "_119471_",
  "_119472_",
  "_119473_",
  "_119474_",
  "_119475_",
  "_119476_",
  "_119477_",
  "_119478_",
  "_119479_",
  "_119480_",
  "_119481_",
  "_120255_",
  "_120256_",
  "_120257_",
  "_120284_",
  "_120285_",
  "_120286_",
  "_120287_",
  "_120288_",
  "_120289_",
  "_120290_",
  "_120291_",
  "_120292_",
  "_120293_",
  "_120294_",
  "_120295_",
  "_120296_",
  "_120302_",
  "_120303_",
  "_120304_",
  "_120305_",
  "_120306_",
  "_120630_",
  "_120631_",
  "_120632_",
  "_120633_",
  "_120634_",
  "_120635_",
  "_123138_",
  "_123139_",
  "_123140_",
  "_123141_",
  "_123142_",
  "_123143_",
  "_123144_",
  "_123145_",
  "_123146_",
  "hold11412",
  "hold11456",
  "hold12078",
  "hold12090",
  "hold12117",
  "hold12134",
  "hold12142",
  "place6161",
  "place6162",
  "place6656",
  "place6950",
  "place6952",
  "place6956",
  "place6957",
  "place6958",
  "place6960",
  "place6963",
  "place6967",
  "place6968",
  "place6969",
  "place6970",
  "place6971",
  "place6972",
  "place6973",
  "place6974",
  "place6975",
  "place6976",
  "place6978",
  "place6979",
  "place6980",
  "place6981",
  "place6982",
  "place6983",
  "place7003",
  "place7021",
  "place7024",
  "place7027",
  "place7033",
  "place7501",
  "place7508",
  "place7512",
  "place7526",
  "place7529",
  "place7530",
  "place7531",
  "place7537",
  "place7540",
  "place7541",
  "place7545",
  "place7548",
  "place7549",
  "place7550",
  "place7554",
  "place7559",
  "place7561",
  "place7562",
  "place7563",
  "place7569",
  "place7577",
  "place7578",
  "place7583",
  "place7588",
  "place8140",
  "place8141",
  "place8142",
  "place8154",
  "place8155",
  "place8156",
  "place8157",
  "place8158",
  "place8159",
  "place8160",
  "place8161",
  "place8162",
  "place8163",
  "place8198",
  "place8199",
  "place8200",
  "place8201",
  "place8202",
  "place8203",
  "place8204"
]
