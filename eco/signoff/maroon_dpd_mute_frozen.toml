# Written by eco/mute_frozen.py from the ECO's change lists (make eco-mute-frozen).
[frozen]
start = "../../maroon_dpd/8_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
    '_107154_',
    '_112363_',
    '_114473_',
    '_114477_',
    '_114478_',
    '_135871_',
    '_136365_',
    '_136414_',
    '_136417_',
    '_136418_',
    '_136456_',
    '_136458_',
    '_136466_',
    '_136468_',
    '_136581_',
    '_138264_',
    '_138280_',
    '_138281_',
    '_139324_',
    '_141925_',
    '_144396_',
    '_144944_',
    '_144987_',
    '_145461_',
    '_145474_',
    '_147739_',
    '_147781_',
    '_147783_',
    '_147787_',
    '_147789_',
    '_147794_',
    '_147801_',
    '_147807_',
    '_148055_',
    '_148057_',
    '_148059_',
    '_148060_',
    '_148075_',
    '_148086_',
    '_148087_',
    '_148089_',
    '_148091_',
    '_148092_',
    '_148093_',
    '_148094_',
    '_148112_',
    '_148115_',
    '_148120_',
    '_148121_',
    '_148122_',
    '_148123_',
    '_148124_',
    '_148126_',
    '_148127_',
    '_148128_',
    '_148129_',
    '_148132_',
    '_148139_',
    '_148144_',
    '_148156_',
    '_148157_',
    '_148158_',
    '_148159_',
    '_148160_',
    '_148162_',
    '_148163_',
    '_148164_',
    '_148165_',
    '_148166_',
    '_148167_',
    '_148169_',
    '_148171_',
    '_148172_',
    '_148174_',
    '_148175_',
    '_148180_',
    '_148183_',
    '_148188_',
    '_148189_',
    '_148199_',
    '_148201_',
    '_148224_',
    '_148225_',
    '_148233_',
    '_148242_',
    '_148245_',
    '_148246_',
    '_148286_',
    '_148293_',
    '_150461_',
    '_150502_',
    '_154788_',
    '_155153_',
    '_155592_',
    '_155596_',
    '_155598_',
    '_155599_',
    '_155600_',
    '_155602_',
    '_155604_',
    '_155608_',
    '_155609_',
    '_155614_',
    '_155615_',
    '_155617_',
    '_155618_',
    '_155620_',
    '_155621_',
    '_155623_',
    '_155624_',
    '_155626_',
    '_155627_',
    '_155628_',
    '_155629_',
    '_155630_',
    '_155632_',
    '_155633_',
    '_155635_',
    '_155636_',
    '_155638_',
    '_155639_',
    '_155642_',
    '_155643_',
    '_155646_',
    '_155647_',
    '_155649_',
    '_155650_',
    '_155652_',
    '_155653_',
    '_155655_',
    '_155656_',
    '_155658_',
    '_155659_',
    '_161891_',
    '_161897_',
    '_161899_',
    '_161900_',
    '_161901_',
    '_161902_',
    '_161903_',
    '_161906_',
    '_161907_',
    '_161908_',
    '_161909_',
    '_161910_',
    '_161911_',
    '_161912_',
    '_161913_',
    '_161914_',
    '_161915_',
    '_161916_',
    '_161918_',
    '_161919_',
    '_161920_',
    '_161921_',
    '_161922_',
    '_161923_',
    '_161925_',
    '_161926_',
    '_161927_',
    '_161928_',
    '_161929_',
    '_161930_',
    '_161931_',
    '_161932_',
    '_161933_',
    '_161934_',
    '_161935_',
    '_161937_',
    '_161939_',
    '_161940_',
    '_161942_',
    '_161943_',
    '_161945_',
    '_161946_',
    '_161948_',
    '_161949_',
    '_161950_',
    '_161951_',
    '_161952_',
    '_161953_',
    '_161954_',
    '_162018_',
    '_162063_',
    '_162066_',
    '_162079_',
    '_162081_',
    '_162087_',
    '_162088_',
    '_162093_',
    '_162103_',
    '_162104_',
    '_162105_',
    '_162134_',
    '_162139_',
    '_162172_',
    '_162176_',
    '_162202_',
    '_162216_',
    '_162220_',
    '_162221_',
    '_162222_',
    '_162223_',
    '_162253_',
    '_162255_',
    '_162257_',
    '_162260_',
    '_162263_',
    '_162264_',
    '_162265_',
    '_162268_',
    '_162270_',
    '_162272_',
    '_162273_',
    '_162274_',
    '_162283_',
    '_162289_',
    '_162299_',
    '_162305_',
    '_162311_',
    '_162314_',
    '_162316_',
    '_162318_',
    '_162319_',
    '_162326_',
    '_162329_',
    '_162332_',
    '_162334_',
    '_162341_',
    '_162342_',
    '_162343_',
    '_162351_',
    '_162356_',
    '_162363_',
    '_162364_',
    '_162365_',
    '_162369_',
    '_162370_',
    '_162379_',
    '_162380_',
    '_162382_',
    '_162383_',
    '_162385_',
    '_162386_',
    '_162388_',
    '_162389_',
    '_162390_',
    '_162391_',
    '_162393_',
    '_162394_',
    '_162396_',
    '_162397_',
    '_162398_',
    '_162399_',
    '_162400_',
    '_162401_',
    '_162402_',
    '_162403_',
    '_162404_',
    '_162405_',
    '_162406_',
    '_162407_',
    '_162408_',
    '_162411_',
    '_162412_',
    '_162413_',
    '_162414_',
    '_162415_',
    '_162416_',
    '_162417_',
    '_162418_',
    '_162419_',
    '_162420_',
    '_162421_',
    '_162422_',
    '_162424_',
    '_162425_',
    '_162426_',
    '_162427_',
    '_162428_',
    '_162429_',
    '_162430_',
    '_162431_',
    '_162432_',
    '_162433_',
    '_162434_',
    '_162435_',
    '_162436_',
    '_162437_',
    '_162439_',
    '_162442_',
    '_162444_',
    '_162445_',
    '_162446_',
    '_162447_',
    '_162448_',
    '_162450_',
    '_162451_',
    '_162452_',
    '_162453_',
    '_162454_',
    '_162456_',
    '_162457_',
    '_162458_',
    '_162460_',
    '_162462_',
    '_162463_',
    '_162466_',
    '_162468_',
    '_162470_',
    '_162471_',
    '_162472_',
    '_162475_',
    '_162477_',
    '_162480_',
    '_162481_',
    '_162482_',
    '_162484_',
    '_162485_',
    '_162486_',
    '_162487_',
    '_162488_',
    '_162489_',
    '_162490_',
    '_162491_',
    '_162493_',
    '_162494_',
    '_162495_',
    '_162496_',
    '_162497_',
    '_162498_',
    '_162499_',
    '_162500_',
    '_162502_',
    '_162504_',
    '_162506_',
    '_162508_',
    '_162510_',
    '_162511_',
    '_162512_',
    '_162513_',
    '_162514_',
    '_162515_',
    '_162516_',
    '_162517_',
    '_162518_',
    '_162519_',
    '_162520_',
    '_169004_',
    '_169005_',
    '_169020_',
    '_169021_',
    '_169022_',
    '_169023_',
    '_169024_',
    '_169025_',
    '_169026_',
    '_169027_',
    '_169028_',
    '_169029_',
    '_169030_',
    '_169031_',
    '_169033_',
    '_169034_',
    '_169035_',
    '_169036_',
    '_169037_',
    '_169038_',
    '_169041_',
    '_169042_',
    '_169043_',
    '_169044_',
    '_169045_',
    '_175501_',
    '_175502_',
    '_175503_',
    '_175507_',
    '_175509_',
    '_175527_',
    '_175630_',
    '_175646_',
    '_175674_',
    '_175675_',
    '_178602_',
    '_178603_',
    '_178694_',
    '_178695_',
    '_178699_',
    '_178713_',
    '_178724_',
    '_179578_',
    '_179810_',
    '_182027_',
    '_182028_',
    '_182029_',
    '_182030_',
    '_182031_',
    '_182032_',
    '_182033_',
    '_182035_',
    '_182036_',
    '_182039_',
    '_182040_',
    '_182043_',
    '_182044_',
    '_182046_',
    '_182047_',
    '_182049_',
    '_182050_',
    '_182215_',
    '_182753_',
    '_182826_',
    '_183057_',
    '_183389_',
    '_183390_',
    '_183392_',
    '_183393_',
    '_183394_',
    '_183395_',
    '_183397_',
    '_183398_',
    '_183614_',
    '_183615_',
    '_183617_',
    '_183618_',
    '_183619_',
    '_183620_',
    '_183621_',
    '_183622_',
    '_183623_',
    '_183625_',
    '_183626_',
    '_183628_',
    '_183629_',
    '_183630_',
    '_183631_',
    '_183632_',
    '_183633_',
    '_183634_',
    '_183635_',
    '_183636_',
    '_183637_',
    '_183638_',
    '_183639_',
    '_183640_',
    '_183641_',
    '_183642_',
    '_183643_',
    '_183644_',
    '_183645_',
    '_183646_',
    '_183647_',
    '_183648_',
    '_183649_',
    '_183650_',
    '_183651_',
    '_183652_',
    '_183653_',
    '_183654_',
    '_183655_',
    '_183657_',
    '_183658_',
    '_183660_',
    '_183661_',
    '_183662_',
    '_183663_',
    '_183664_',
    '_183665_',
    '_183666_',
    '_183667_',
    '_183668_',
    '_183669_',
    '_183670_',
    '_183671_',
    '_183672_',
    '_183673_',
    '_183674_',
    '_183675_',
    '_183676_',
    '_183678_',
    '_183679_',
    '_183680_',
    '_183681_',
    '_183875_',
    '_184360_',
    '_184362_',
    '_184365_',
    '_184372_',
    '_184373_',
    '_184375_',
    '_184496_',
    '_184523_',
    '_184616_',
    '_184665_',
    '_184667_',
    '_184798_',
    '_184825_',
    '_184930_',
    '_185047_',
    '_185055_',
    '_185086_',
    '_185128_',
    '_185130_',
    '_185148_',
    '_185176_',
    '_185187_',
    '_185199_',
    '_185220_',
    '_185229_',
    '_185237_',
    '_185238_',
    '_185239_',
    '_185243_',
    '_185244_',
    '_185245_',
    '_185246_',
    '_185247_',
    '_185264_',
    '_187711_',
    '_187712_',
    '_187737_',
    '_188238_',
    '_188559_',
    '_188574_',
    '_188599_',
    '_188610_',
    '_188625_',
    '_188631_',
    '_189055_',
    '_189056_',
    '_189057_',
    '_189058_',
    '_189060_',
    '_189061_',
    '_189062_',
    '_189063_',
    '_189117_',
    '_189142_',
    '_189164_',
    '_189165_',
    '_189168_',
    '_189170_',
    '_189171_',
    '_189172_',
    '_189304_',
    '_189327_',
    '_189330_',
    '_189331_',
    '_189333_',
    '_189341_',
    '_189342_',
    '_189343_',
    '_189344_',
    '_189345_',
    '_189349_',
    '_189350_',
    '_189352_',
    '_189353_',
    '_189354_',
    '_189357_',
    '_189358_',
    '_189361_',
    '_189383_',
    '_189397_',
    '_189398_',
    '_189399_',
    '_189401_',
    '_189409_',
    '_189413_',
    '_189414_',
    '_189450_',
    '_189453_',
    '_189493_',
    '_189496_',
    '_189579_',
    '_189587_',
    '_189589_',
    '_189590_',
    '_189591_',
    '_189637_',
    '_189644_',
    '_189668_',
    '_189704_',
    '_189781_',
    '_189798_',
    '_189843_',
    '_189863_',
    '_190994_',
    '_191004_',
    '_191006_',
    '_191008_',
    '_191009_',
    '_191010_',
    '_191031_',
    '_191035_',
    '_191037_',
    '_191038_',
    '_191039_',
    '_191040_',
    '_191041_',
    '_191042_',
    '_191043_',
    '_191044_',
    '_191045_',
    '_191046_',
    '_191047_',
    '_191048_',
    '_191051_',
    '_191052_',
    '_191053_',
    '_191054_',
    '_191055_',
    '_191056_',
    '_191058_',
    '_191059_',
    '_191061_',
    '_191062_',
    '_191063_',
    '_191064_',
    '_191065_',
    '_191066_',
    '_191067_',
    '_191068_',
    '_191069_',
    '_191070_',
    '_191072_',
    '_191073_',
    '_191074_',
    '_191078_',
    '_191079_',
    '_191080_',
    '_191081_',
    '_191082_',
    '_191083_',
    '_191084_',
    '_191085_',
    '_191086_',
    '_191087_',
    '_191088_',
    '_191089_',
    '_191090_',
    '_191092_',
    '_191093_',
    '_191094_',
    '_191096_',
    '_191097_',
    '_191098_',
    '_193238_',
    '_193239_',
    '_193240_',
    '_193242_',
    '_193243_',
    '_193245_',
    '_193247_',
    '_193248_',
    '_193250_',
    '_193251_',
    '_193252_',
    '_193254_',
    '_193255_',
    '_193256_',
    '_193257_',
    '_193259_',
    '_193260_',
    '_193261_',
    '_193263_',
    '_193264_',
    '_193265_',
    '_193267_',
    '_193268_',
    '_193269_',
    '_193271_',
    '_193272_',
    '_193273_',
    '_193274_',
    '_193275_',
    '_193276_',
    '_193277_',
    '_193279_',
    '_193280_',
    '_193281_',
    '_193283_',
    '_193284_',
    '_193285_',
    '_193287_',
    '_193288_',
    '_193289_',
    '_193290_',
    '_193291_',
    '_193292_',
    '_193293_',
    '_194248_',
    '_194249_',
    '_194250_',
    '_194378_',
    '_194386_',
    '_194387_',
    '_194389_',
    '_194547_',
    '_194548_',
    '_194551_',
    '_194557_',
    '_194558_',
    '_194560_',
    '_194561_',
    '_194564_',
    '_194581_',
    '_194592_',
    '_194613_',
    '_194614_',
    '_194615_',
    '_194618_',
    '_194619_',
    '_194621_',
    '_194623_',
    '_194624_',
    '_194625_',
    '_194626_',
    '_194680_',
    '_194681_',
    '_194682_',
    '_194683_',
    '_194684_',
    '_194685_',
    '_194686_',
    '_194687_',
    '_194688_',
    '_194694_',
    '_194695_',
    '_194718_',
    '_194719_',
    '_194728_',
    '_194831_',
    '_194875_',
    '_194876_',
    '_194877_',
    '_194878_',
    '_194933_',
    '_194934_',
    '_194983_',
    '_195028_',
    '_195119_',
    '_195120_',
    '_195121_',
    '_195122_',
    '_195125_',
    '_195126_',
    '_195127_',
    '_195128_',
    '_195129_',
    '_195130_',
    '_195131_',
    '_195132_',
    '_195134_',
    '_195135_',
    '_195138_',
    '_195142_',
    '_195143_',
    '_195145_',
    '_195163_',
    '_195166_',
    '_195167_',
    '_195172_',
    '_195173_',
    '_195174_',
    '_195175_',
    '_195176_',
    '_195265_',
    '_195266_',
    'antenna_buffer_3015273',
    'antenna_buffer_3215275',
    'antenna_buffer_5615299',
    'cfg_mute$_DFFE_PN0P_',
    'hold14984',
    'hold15051',
    'hold15072',
    'hold15078',
    'hold15090',
    'hold15092',
    'hold15108',
    'hold15114',
    'hold15115',
    'hold15174',
    'hold15175',
    'place10170',
    'place10194',
    'place10288',
    'place10654',
    'place11006',
    'place11257',
    'place11376',
    'place11377',
    'place11378',
    'place11563',
    'place11969',
    'place12008',
    'place12083',
    'place12089',
    'place13216',
    'place8335',
    'place8351',
    'place8352',
    'place8353',
    'place8362',
    'place8393',
    'place8419',
    'place8426',
    'place8434',
    'place8438',
    'place8676',
    'place8688',
    'place8689',
    'place8690',
    'place8691',
    'place8692',
    'place8693',
    'place8694',
    'place8695',
    'place8717',
    'place8839',
    'place8887',
    'place8898',
    'place8940',
    'place9062',
    'place9068',
    'place9220',
    'place9283',
    'place9410',
    'place9531',
    'place9534',
    'place9681',
    'place9682',
    'place9822',
    'place9978',
    'u_adapt_engine.mute_seen$_DFF_PN0_',
    'u_predistorter.gen_tap\[0\].u_table_bank0.u_macro_14006',
    'u_predistorter.gen_tap\[0\].u_table_bank0.u_macro_14007',
    'u_predistorter.gen_tap\[0\].u_table_bank0.u_macro_14008',
    'u_predistorter.gen_tap\[0\].u_table_bank0.u_macro_14009',
]
reason = "the DAC mute ECO of release 1.1 removes 522 cells (the old cones' gates and what the timing ECO takes out), moves 315 (legalization within the windows of its changes) and puts its new flops on existing clock leaves; eco/mute_changes.py lists them against the start database"
