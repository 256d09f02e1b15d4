# Written by eco/mute_frozen.py from the ECO's change lists (make eco-mute-frozen).
[frozen]
start = "../../maroon_dpd/8_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
    '_106676_',
    '_106953_',
    '_107033_',
    '_107070_',
    '_107401_',
    '_107406_',
    '_107407_',
    '_111295_',
    '_111298_',
    '_112271_',
    '_112274_',
    '_112275_',
    '_112277_',
    '_112278_',
    '_112279_',
    '_112283_',
    '_112297_',
    '_112300_',
    '_112301_',
    '_112317_',
    '_112367_',
    '_114473_',
    '_114480_',
    '_114493_',
    '_130010_',
    '_130012_',
    '_130014_',
    '_130015_',
    '_130017_',
    '_130019_',
    '_130020_',
    '_130022_',
    '_130024_',
    '_130085_',
    '_130087_',
    '_130088_',
    '_130089_',
    '_130090_',
    '_130092_',
    '_135879_',
    '_135881_',
    '_136771_',
    '_136798_',
    '_138198_',
    '_138528_',
    '_138531_',
    '_138611_',
    '_138672_',
    '_138698_',
    '_139280_',
    '_139316_',
    '_139317_',
    '_139318_',
    '_139337_',
    '_139355_',
    '_139455_',
    '_139466_',
    '_139504_',
    '_139505_',
    '_139506_',
    '_139577_',
    '_139578_',
    '_142541_',
    '_145007_',
    '_145033_',
    '_145034_',
    '_145293_',
    '_145319_',
    '_145320_',
    '_145401_',
    '_147428_',
    '_147573_',
    '_147737_',
    '_147748_',
    '_147759_',
    '_147763_',
    '_147772_',
    '_147780_',
    '_147782_',
    '_147794_',
    '_147795_',
    '_147797_',
    '_147801_',
    '_147807_',
    '_147811_',
    '_147812_',
    '_148044_',
    '_148045_',
    '_148052_',
    '_148053_',
    '_148054_',
    '_148055_',
    '_148058_',
    '_148059_',
    '_148060_',
    '_148063_',
    '_148064_',
    '_148065_',
    '_148069_',
    '_148070_',
    '_148075_',
    '_148077_',
    '_148078_',
    '_148081_',
    '_148087_',
    '_148088_',
    '_148089_',
    '_148091_',
    '_148092_',
    '_148093_',
    '_148094_',
    '_148095_',
    '_148100_',
    '_148104_',
    '_148105_',
    '_148114_',
    '_148115_',
    '_148116_',
    '_148119_',
    '_148120_',
    '_148121_',
    '_148123_',
    '_148124_',
    '_148125_',
    '_148126_',
    '_148127_',
    '_148128_',
    '_148129_',
    '_148130_',
    '_148131_',
    '_148132_',
    '_148133_',
    '_148134_',
    '_148135_',
    '_148136_',
    '_148137_',
    '_148138_',
    '_148139_',
    '_148140_',
    '_148141_',
    '_148142_',
    '_148143_',
    '_148144_',
    '_148145_',
    '_148146_',
    '_148147_',
    '_148148_',
    '_148149_',
    '_148150_',
    '_148151_',
    '_148152_',
    '_148153_',
    '_148154_',
    '_148155_',
    '_148156_',
    '_148158_',
    '_148159_',
    '_148160_',
    '_148161_',
    '_148162_',
    '_148163_',
    '_148164_',
    '_148165_',
    '_148166_',
    '_148167_',
    '_148168_',
    '_148169_',
    '_148170_',
    '_148171_',
    '_148172_',
    '_148173_',
    '_148174_',
    '_148175_',
    '_148180_',
    '_148183_',
    '_148184_',
    '_148185_',
    '_148187_',
    '_148188_',
    '_148189_',
    '_148190_',
    '_148191_',
    '_148201_',
    '_148213_',
    '_148214_',
    '_148215_',
    '_148224_',
    '_148225_',
    '_148233_',
    '_148242_',
    '_148267_',
    '_148270_',
    '_148274_',
    '_148285_',
    '_148286_',
    '_148301_',
    '_148332_',
    '_148356_',
    '_148360_',
    '_148691_',
    '_148820_',
    '_148821_',
    '_148822_',
    '_148823_',
    '_148893_',
    '_148894_',
    '_149013_',
    '_149020_',
    '_150179_',
    '_150181_',
    '_150185_',
    '_150235_',
    '_150262_',
    '_150312_',
    '_150349_',
    '_150406_',
    '_150437_',
    '_150439_',
    '_150522_',
    '_150539_',
    '_150764_',
    '_153919_',
    '_153924_',
    '_154003_',
    '_154012_',
    '_155507_',
    '_155511_',
    '_155518_',
    '_155520_',
    '_155590_',
    '_155591_',
    '_155592_',
    '_155593_',
    '_155594_',
    '_155595_',
    '_155596_',
    '_155597_',
    '_155598_',
    '_155599_',
    '_155600_',
    '_155601_',
    '_155602_',
    '_155606_',
    '_155607_',
    '_155608_',
    '_155609_',
    '_155614_',
    '_155615_',
    '_155616_',
    '_155617_',
    '_155618_',
    '_155619_',
    '_155620_',
    '_155621_',
    '_155622_',
    '_155623_',
    '_155624_',
    '_155625_',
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
    '_155654_',
    '_155655_',
    '_155656_',
    '_155658_',
    '_155659_',
    '_155971_',
    '_155972_',
    '_155976_',
    '_155977_',
    '_155980_',
    '_155982_',
    '_155983_',
    '_155988_',
    '_155993_',
    '_161887_',
    '_161890_',
    '_161891_',
    '_161892_',
    '_161893_',
    '_161894_',
    '_161895_',
    '_161896_',
    '_161897_',
    '_161899_',
    '_161900_',
    '_161901_',
    '_161902_',
    '_161903_',
    '_161904_',
    '_161905_',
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
    '_161924_',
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
    '_161936_',
    '_161937_',
    '_161938_',
    '_161939_',
    '_161940_',
    '_161941_',
    '_161942_',
    '_161943_',
    '_161944_',
    '_161945_',
    '_161946_',
    '_161948_',
    '_161949_',
    '_161950_',
    '_161951_',
    '_161952_',
    '_161953_',
    '_161954_',
    '_162029_',
    '_162034_',
    '_162053_',
    '_162055_',
    '_162056_',
    '_162080_',
    '_162097_',
    '_162109_',
    '_162121_',
    '_162122_',
    '_162129_',
    '_162131_',
    '_162137_',
    '_162139_',
    '_162140_',
    '_162142_',
    '_162144_',
    '_162145_',
    '_162146_',
    '_162148_',
    '_162170_',
    '_162172_',
    '_162178_',
    '_162182_',
    '_162187_',
    '_162188_',
    '_162189_',
    '_162190_',
    '_162191_',
    '_162192_',
    '_162193_',
    '_162194_',
    '_162195_',
    '_162196_',
    '_162197_',
    '_162198_',
    '_162199_',
    '_162200_',
    '_162201_',
    '_162202_',
    '_162203_',
    '_162204_',
    '_162205_',
    '_162206_',
    '_162207_',
    '_162208_',
    '_162209_',
    '_162210_',
    '_162211_',
    '_162212_',
    '_162213_',
    '_162214_',
    '_162215_',
    '_162216_',
    '_162217_',
    '_162218_',
    '_162219_',
    '_162220_',
    '_162221_',
    '_162222_',
    '_162223_',
    '_162224_',
    '_162225_',
    '_162226_',
    '_162227_',
    '_162228_',
    '_162229_',
    '_162230_',
    '_162231_',
    '_162232_',
    '_162233_',
    '_162234_',
    '_162235_',
    '_162236_',
    '_162237_',
    '_162238_',
    '_162239_',
    '_162240_',
    '_162241_',
    '_162242_',
    '_162243_',
    '_162244_',
    '_162245_',
    '_162246_',
    '_162247_',
    '_162248_',
    '_162251_',
    '_162253_',
    '_162254_',
    '_162255_',
    '_162256_',
    '_162257_',
    '_162259_',
    '_162260_',
    '_162261_',
    '_162262_',
    '_162263_',
    '_162264_',
    '_162265_',
    '_162266_',
    '_162268_',
    '_162269_',
    '_162270_',
    '_162271_',
    '_162272_',
    '_162273_',
    '_162274_',
    '_162276_',
    '_162277_',
    '_162278_',
    '_162279_',
    '_162280_',
    '_162281_',
    '_162282_',
    '_162283_',
    '_162284_',
    '_162285_',
    '_162286_',
    '_162287_',
    '_162288_',
    '_162289_',
    '_162290_',
    '_162291_',
    '_162292_',
    '_162293_',
    '_162294_',
    '_162295_',
    '_162296_',
    '_162297_',
    '_162298_',
    '_162299_',
    '_162300_',
    '_162301_',
    '_162302_',
    '_162303_',
    '_162304_',
    '_162305_',
    '_162306_',
    '_162307_',
    '_162308_',
    '_162309_',
    '_162310_',
    '_162311_',
    '_162312_',
    '_162313_',
    '_162314_',
    '_162315_',
    '_162316_',
    '_162317_',
    '_162318_',
    '_162319_',
    '_162320_',
    '_162321_',
    '_162322_',
    '_162323_',
    '_162324_',
    '_162325_',
    '_162326_',
    '_162327_',
    '_162328_',
    '_162329_',
    '_162330_',
    '_162331_',
    '_162332_',
    '_162333_',
    '_162334_',
    '_162335_',
    '_162336_',
    '_162337_',
    '_162338_',
    '_162339_',
    '_162340_',
    '_162341_',
    '_162342_',
    '_162343_',
    '_162344_',
    '_162345_',
    '_162346_',
    '_162347_',
    '_162348_',
    '_162349_',
    '_162350_',
    '_162351_',
    '_162352_',
    '_162353_',
    '_162354_',
    '_162355_',
    '_162356_',
    '_162357_',
    '_162358_',
    '_162359_',
    '_162360_',
    '_162361_',
    '_162362_',
    '_162363_',
    '_162364_',
    '_162365_',
    '_162366_',
    '_162367_',
    '_162369_',
    '_162370_',
    '_162371_',
    '_162372_',
    '_162373_',
    '_162374_',
    '_162375_',
    '_162376_',
    '_162377_',
    '_162378_',
    '_162379_',
    '_162380_',
    '_162381_',
    '_162382_',
    '_162383_',
    '_162384_',
    '_162385_',
    '_162386_',
    '_162387_',
    '_162388_',
    '_162389_',
    '_162390_',
    '_162391_',
    '_162392_',
    '_162393_',
    '_162394_',
    '_162395_',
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
    '_162438_',
    '_162439_',
    '_162441_',
    '_162442_',
    '_162443_',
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
    '_162459_',
    '_162460_',
    '_162461_',
    '_162462_',
    '_162463_',
    '_162465_',
    '_162466_',
    '_162467_',
    '_162468_',
    '_162469_',
    '_162470_',
    '_162471_',
    '_162472_',
    '_162474_',
    '_162475_',
    '_162476_',
    '_162477_',
    '_162478_',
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
    '_162501_',
    '_162502_',
    '_162503_',
    '_162504_',
    '_162505_',
    '_162506_',
    '_162507_',
    '_162508_',
    '_162509_',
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
    '_169008_',
    '_169011_',
    '_169015_',
    '_169016_',
    '_169017_',
    '_169018_',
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
    '_175496_',
    '_175497_',
    '_175498_',
    '_175499_',
    '_175500_',
    '_175501_',
    '_175502_',
    '_175503_',
    '_175505_',
    '_175506_',
    '_175507_',
    '_175509_',
    '_175510_',
    '_175511_',
    '_175513_',
    '_175514_',
    '_175515_',
    '_175516_',
    '_175517_',
    '_175518_',
    '_175520_',
    '_175521_',
    '_175522_',
    '_175523_',
    '_175524_',
    '_175525_',
    '_175526_',
    '_175527_',
    '_175528_',
    '_175529_',
    '_175532_',
    '_175533_',
    '_175534_',
    '_175535_',
    '_175536_',
    '_175537_',
    '_175538_',
    '_175539_',
    '_175540_',
    '_175541_',
    '_175542_',
    '_175543_',
    '_175544_',
    '_175545_',
    '_175546_',
    '_175547_',
    '_175548_',
    '_175549_',
    '_175550_',
    '_175551_',
    '_175552_',
    '_175553_',
    '_175554_',
    '_175555_',
    '_175556_',
    '_175557_',
    '_175558_',
    '_175559_',
    '_175560_',
    '_175561_',
    '_175562_',
    '_175563_',
    '_175564_',
    '_175565_',
    '_175566_',
    '_175567_',
    '_175568_',
    '_175569_',
    '_175570_',
    '_175571_',
    '_175572_',
    '_175573_',
    '_175574_',
    '_175575_',
    '_175576_',
    '_175577_',
    '_175578_',
    '_175579_',
    '_175580_',
    '_175581_',
    '_175582_',
    '_175583_',
    '_175584_',
    '_175585_',
    '_175586_',
    '_175587_',
    '_175588_',
    '_175589_',
    '_175590_',
    '_175591_',
    '_175592_',
    '_175593_',
    '_175594_',
    '_175596_',
    '_175597_',
    '_175598_',
    '_175599_',
    '_175600_',
    '_175601_',
    '_175602_',
    '_175603_',
    '_175604_',
    '_175605_',
    '_175606_',
    '_175607_',
    '_175609_',
    '_175610_',
    '_175611_',
    '_175612_',
    '_175613_',
    '_175614_',
    '_175615_',
    '_175616_',
    '_175617_',
    '_175618_',
    '_175619_',
    '_175620_',
    '_175621_',
    '_175622_',
    '_175623_',
    '_175624_',
    '_175625_',
    '_175626_',
    '_175627_',
    '_175628_',
    '_175629_',
    '_175630_',
    '_175631_',
    '_175632_',
    '_175633_',
    '_175634_',
    '_175635_',
    '_175636_',
    '_175637_',
    '_175638_',
    '_175639_',
    '_175640_',
    '_175641_',
    '_175642_',
    '_175643_',
    '_175644_',
    '_175645_',
    '_175646_',
    '_175647_',
    '_175648_',
    '_175649_',
    '_175650_',
    '_175651_',
    '_175652_',
    '_175653_',
    '_175654_',
    '_175655_',
    '_175656_',
    '_175657_',
    '_175658_',
    '_175659_',
    '_175660_',
    '_175661_',
    '_175662_',
    '_175663_',
    '_175664_',
    '_175665_',
    '_175666_',
    '_175667_',
    '_175668_',
    '_175669_',
    '_175670_',
    '_175671_',
    '_175672_',
    '_175673_',
    '_175674_',
    '_175675_',
    '_176286_',
    '_176290_',
    '_176292_',
    '_176298_',
    '_177920_',
    '_177926_',
    '_178627_',
    '_178628_',
    '_178632_',
    '_178713_',
    '_178769_',
    '_178776_',
    '_178781_',
    '_178782_',
    '_178785_',
    '_179048_',
    '_179576_',
    '_179810_',
    '_181806_',
    '_181814_',
    '_181818_',
    '_181819_',
    '_181822_',
    '_182026_',
    '_182027_',
    '_182028_',
    '_182029_',
    '_182030_',
    '_182031_',
    '_182032_',
    '_182033_',
    '_182034_',
    '_182035_',
    '_182036_',
    '_182039_',
    '_182040_',
    '_182041_',
    '_182043_',
    '_182044_',
    '_182046_',
    '_182047_',
    '_182049_',
    '_182050_',
    '_182952_',
    '_183055_',
    '_183063_',
    '_183074_',
    '_183076_',
    '_183080_',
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
    '_183616_',
    '_183617_',
    '_183618_',
    '_183619_',
    '_183620_',
    '_183621_',
    '_183622_',
    '_183623_',
    '_183624_',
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
    '_184323_',
    '_184345_',
    '_184362_',
    '_184363_',
    '_184365_',
    '_184367_',
    '_184373_',
    '_184375_',
    '_184376_',
    '_184446_',
    '_184470_',
    '_184472_',
    '_184476_',
    '_184482_',
    '_184494_',
    '_184496_',
    '_184497_',
    '_184524_',
    '_184536_',
    '_184538_',
    '_184539_',
    '_184604_',
    '_184610_',
    '_184613_',
    '_184619_',
    '_184625_',
    '_184630_',
    '_184633_',
    '_184634_',
    '_184637_',
    '_184639_',
    '_184642_',
    '_184651_',
    '_184652_',
    '_184655_',
    '_184656_',
    '_184667_',
    '_184671_',
    '_184673_',
    '_184676_',
    '_184681_',
    '_184708_',
    '_184786_',
    '_184797_',
    '_184799_',
    '_184802_',
    '_184825_',
    '_184826_',
    '_184834_',
    '_184839_',
    '_184842_',
    '_184843_',
    '_184844_',
    '_184845_',
    '_184912_',
    '_184913_',
    '_184914_',
    '_184915_',
    '_184916_',
    '_184944_',
    '_184959_',
    '_184970_',
    '_184981_',
    '_184996_',
    '_185003_',
    '_185014_',
    '_185016_',
    '_185025_',
    '_185038_',
    '_185039_',
    '_185047_',
    '_185051_',
    '_185052_',
    '_185066_',
    '_185086_',
    '_185090_',
    '_185112_',
    '_185119_',
    '_185122_',
    '_185124_',
    '_185128_',
    '_185143_',
    '_185158_',
    '_185166_',
    '_185187_',
    '_185190_',
    '_185196_',
    '_185199_',
    '_185206_',
    '_185221_',
    '_185228_',
    '_185229_',
    '_185230_',
    '_185231_',
    '_185232_',
    '_185233_',
    '_185234_',
    '_185235_',
    '_185237_',
    '_185238_',
    '_185239_',
    '_185240_',
    '_185241_',
    '_185242_',
    '_185243_',
    '_185244_',
    '_185245_',
    '_185246_',
    '_185247_',
    '_185250_',
    '_187741_',
    '_187744_',
    '_188070_',
    '_188071_',
    '_188072_',
    '_188073_',
    '_188143_',
    '_188144_',
    '_188219_',
    '_188220_',
    '_188221_',
    '_188222_',
    '_188224_',
    '_188225_',
    '_188227_',
    '_188230_',
    '_188231_',
    '_188232_',
    '_188235_',
    '_188236_',
    '_188237_',
    '_188238_',
    '_188239_',
    '_188240_',
    '_188248_',
    '_188249_',
    '_188250_',
    '_188251_',
    '_188252_',
    '_188253_',
    '_188254_',
    '_188255_',
    '_188256_',
    '_188258_',
    '_188259_',
    '_188263_',
    '_188264_',
    '_188265_',
    '_188266_',
    '_188268_',
    '_188269_',
    '_188270_',
    '_188271_',
    '_188274_',
    '_188406_',
    '_188407_',
    '_188408_',
    '_188409_',
    '_188410_',
    '_188411_',
    '_188412_',
    '_188459_',
    '_188493_',
    '_188494_',
    '_188533_',
    '_188543_',
    '_188557_',
    '_188583_',
    '_188621_',
    '_188633_',
    '_188636_',
    '_188637_',
    '_188687_',
    '_188713_',
    '_189054_',
    '_189127_',
    '_189137_',
    '_189142_',
    '_189143_',
    '_189144_',
    '_189145_',
    '_189146_',
    '_189148_',
    '_189170_',
    '_189171_',
    '_189172_',
    '_189174_',
    '_189397_',
    '_189398_',
    '_189399_',
    '_189401_',
    '_189412_',
    '_189413_',
    '_189414_',
    '_189420_',
    '_189450_',
    '_189462_',
    '_189464_',
    '_189471_',
    '_189481_',
    '_189482_',
    '_189483_',
    '_189523_',
    '_189529_',
    '_189545_',
    '_189564_',
    '_189565_',
    '_189604_',
    '_189605_',
    '_189641_',
    '_189703_',
    '_189704_',
    '_189734_',
    '_189763_',
    '_189781_',
    '_189784_',
    '_189806_',
    '_189814_',
    '_189815_',
    '_189836_',
    '_190991_',
    '_190992_',
    '_190993_',
    '_190994_',
    '_190995_',
    '_190996_',
    '_190997_',
    '_190998_',
    '_190999_',
    '_191000_',
    '_191001_',
    '_191002_',
    '_191003_',
    '_191004_',
    '_191005_',
    '_191006_',
    '_191007_',
    '_191008_',
    '_191009_',
    '_191010_',
    '_191011_',
    '_191012_',
    '_191013_',
    '_191014_',
    '_191015_',
    '_191016_',
    '_191017_',
    '_191018_',
    '_191019_',
    '_191020_',
    '_191021_',
    '_191022_',
    '_191023_',
    '_191024_',
    '_191025_',
    '_191026_',
    '_191027_',
    '_191028_',
    '_191029_',
    '_191030_',
    '_191031_',
    '_191034_',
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
    '_191049_',
    '_191050_',
    '_191051_',
    '_191052_',
    '_191053_',
    '_191054_',
    '_191055_',
    '_191056_',
    '_191057_',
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
    '_191071_',
    '_191072_',
    '_191073_',
    '_191074_',
    '_191075_',
    '_191076_',
    '_191077_',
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
    '_191091_',
    '_191092_',
    '_191093_',
    '_191094_',
    '_191095_',
    '_191096_',
    '_191097_',
    '_191098_',
    '_193199_',
    '_193200_',
    '_193201_',
    '_193202_',
    '_193203_',
    '_193204_',
    '_193205_',
    '_193206_',
    '_193207_',
    '_193208_',
    '_193209_',
    '_193210_',
    '_193211_',
    '_193212_',
    '_193213_',
    '_193214_',
    '_193215_',
    '_193216_',
    '_193217_',
    '_193218_',
    '_193219_',
    '_193220_',
    '_193221_',
    '_193222_',
    '_193223_',
    '_193224_',
    '_193225_',
    '_193226_',
    '_193227_',
    '_193228_',
    '_193229_',
    '_193230_',
    '_193231_',
    '_193232_',
    '_193233_',
    '_193234_',
    '_193235_',
    '_193236_',
    '_193238_',
    '_193239_',
    '_193240_',
    '_193242_',
    '_193243_',
    '_193244_',
    '_193245_',
    '_193247_',
    '_193248_',
    '_193249_',
    '_193250_',
    '_193251_',
    '_193252_',
    '_193253_',
    '_193254_',
    '_193255_',
    '_193256_',
    '_193257_',
    '_193258_',
    '_193259_',
    '_193260_',
    '_193261_',
    '_193262_',
    '_193263_',
    '_193264_',
    '_193265_',
    '_193266_',
    '_193267_',
    '_193268_',
    '_193269_',
    '_193270_',
    '_193271_',
    '_193272_',
    '_193273_',
    '_193274_',
    '_193275_',
    '_193276_',
    '_193277_',
    '_193278_',
    '_193279_',
    '_193280_',
    '_193281_',
    '_193282_',
    '_193283_',
    '_193284_',
    '_193285_',
    '_193286_',
    '_193287_',
    '_193288_',
    '_193289_',
    '_193290_',
    '_193291_',
    '_193292_',
    '_193293_',
    '_194217_',
    '_194221_',
    '_194224_',
    '_194247_',
    '_194248_',
    '_194249_',
    '_194250_',
    '_194368_',
    '_194377_',
    '_194386_',
    '_194387_',
    '_194388_',
    '_194389_',
    '_194398_',
    '_194399_',
    '_194547_',
    '_194548_',
    '_194549_',
    '_194550_',
    '_194551_',
    '_194552_',
    '_194553_',
    '_194554_',
    '_194555_',
    '_194556_',
    '_194557_',
    '_194558_',
    '_194559_',
    '_194560_',
    '_194561_',
    '_194564_',
    '_194613_',
    '_194614_',
    '_194615_',
    '_194618_',
    '_194619_',
    '_194621_',
    '_194622_',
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
    '_194765_',
    '_194826_',
    '_194827_',
    '_194830_',
    '_194831_',
    '_194832_',
    '_194875_',
    '_194876_',
    '_194877_',
    '_194878_',
    '_194913_',
    '_194933_',
    '_194934_',
    '_194981_',
    '_194982_',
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
    '_195136_',
    '_195137_',
    '_195138_',
    '_195139_',
    '_195140_',
    '_195141_',
    '_195142_',
    '_195143_',
    '_195144_',
    '_195145_',
    '_195147_',
    '_195151_',
    '_195166_',
    '_195167_',
    '_195168_',
    '_195172_',
    '_195173_',
    '_195174_',
    '_195175_',
    '_195176_',
    '_195180_',
    '_195192_',
    '_195265_',
    '_195266_',
    '_195271_',
    'antenna_buffer_3015273',
    'antenna_buffer_3215275',
    'cfg_mute$_DFFE_PN0P_',
    'clkload182',
    'clkload187',
    'clkload188',
    'clkload202',
    'clkload203',
    'clkload207',
    'clkload209',
    'clkload210',
    'hold14984',
    'hold15051',
    'hold15072',
    'hold15074',
    'hold15078',
    'hold15090',
    'hold15092',
    'hold15108',
    'hold15114',
    'hold15115',
    'hold15122',
    'hold15149',
    'hold15167',
    'hold15169',
    'hold15174',
    'hold15175',
    'macro_buffer_16113531',
    'macro_buffer_19113561',
    'place10007',
    'place10022',
    'place10023',
    'place10170',
    'place10191',
    'place10436',
    'place10654',
    'place10705',
    'place11006',
    'place11297',
    'place11344',
    'place11376',
    'place11377',
    'place11378',
    'place11390',
    'place11391',
    'place11392',
    'place11393',
    'place11519',
    'place11521',
    'place11522',
    'place11523',
    'place11524',
    'place11742',
    'place11967',
    'place11969',
    'place11971',
    'place12084',
    'place12097',
    'place12991',
    'place13005',
    'place13008',
    'place13216',
    'place13297',
    'place13326',
    'place13336',
    'place13337',
    'place8335',
    'place8351',
    'place8352',
    'place8353',
    'place8362',
    'place8393',
    'place8394',
    'place8419',
    'place8426',
    'place8434',
    'place8438',
    'place8522',
    'place8668',
    'place8673',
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
    'place9106',
    'place9134',
    'place9135',
    'place9220',
    'place9283',
    'place9410',
    'place9531',
    'place9533',
    'place9681',
    'place9682',
    'place9748',
    'place9892',
    'place9893',
    'place9978',
    'place9979',
    'u_adapt_engine.mute_seen$_DFF_PN0_',
    'u_predistorter.gen_tap\[0\].difference_q_e5\[11\]$_DFFE_PN0P_',
    'u_predistorter.gen_tap\[0\].difference_q_e5\[8\]$_DFFE_PN0P_',
    'u_predistorter.gen_tap\[0\].u_table_bank0.u_macro_13938',
    'u_predistorter.gen_tap\[0\].u_table_bank0.u_macro_13940',
    'u_predistorter.gen_tap\[0\].u_table_bank0.u_macro_13942',
    'u_predistorter.gen_tap\[0\].u_table_bank0.u_macro_13943',
    'u_predistorter.gen_tap\[0\].u_table_bank0.u_macro_14007',
]
reason = "the DAC mute ECO of release 1.1 removes 1146 cells (the old cones' gates and what the timing ECO takes out), moves 517 (legalization within the windows of its changes) and puts its new flops on existing clock leaves; eco/mute_changes.py lists them against the start database"
