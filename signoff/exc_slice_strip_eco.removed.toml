# Frozen cells that the netlist change removes, written by scripts/eco_patch.py; do not edit
[frozen]
except = ["_18797_", "_18799_", "_18802_", "_18805_", "_18807_", "_18811_", "_18814_", "_18817_", "_18820_", "_18823_", "_18825_", "_18827_", "_18829_", "_18832_", "_18834_", "_18836_", "_18838_", "_18849_", "_25460_", "_25511_", "_25513_", "_25515_", "_25516_", "_25518_", "_25521_", "_25523_", "_25525_", "_25527_", "_25528_", "_25529_", "_25532_", "_25534_", "_25536_", "_25538_", "_25539_", "_25540_", "_25543_", "_25545_", "_25547_", "_25549_", "_25550_", "_25551_", "_25554_", "_25556_", "_25558_", "_25560_", "_25561_", "_25562_", "_25565_", "_25567_", "_25569_", "_25571_", "_25572_", "_25573_", "_25578_", "_25581_", "_25582_", "_25583_", "_25588_", "_25591_", "_25592_", "_25593_", "_26659_", "_26660_", "_26661_", "_27155_", "_27156_", "_27178_", "_27240_", "_27241_", "_27243_", "_27244_", "_27245_", "_27246_", "_27247_", "_27250_", "_27253_", "_27257_", "_27259_", "_27260_", "_27262_", "_27265_", "_27269_", "_27271_", "_27274_", "_27278_", "_27279_", "_27280_", "_27281_", "_27282_", "_27285_", "_27288_", "_27292_", "_27294_", "_27297_", "_27300_", "_27304_", "_27306_", "_27308_", "_27311_", "_27315_", "_27317_", "_27318_", "_27320_", "_27321_", "_27324_", "_27325_", "_27326_", "_27328_", "_27329_", "_27330_", "_27331_", "_27332_", "_27333_", "_27334_", "_27336_", "_27337_", "_27338_", "_27339_", "_27340_", "_27341_", "_27343_", "_27344_", "_27345_", "_27346_", "_27348_", "_27352_", "_27353_", "_27354_", "_27356_", "_27357_", "_27358_", "_27361_", "_27362_", "_27363_", "_27365_", "_27369_", "_27370_", "_27371_", "_27373_", "_27374_", "_27376_", "_27378_", "_27379_", "_27381_", "_27385_", "_27386_", "_27387_", "_27389_", "_27390_", "_27391_", "_27394_", "_27395_", "_27396_", "_27398_", "_27402_", "_27403_", "_27404_", "_27406_", "_27407_", "_27409_", "_27414_", "_27417_", "_27419_", "_27420_", "_27422_", "_27423_", "_27424_", "_27430_", "_27434_", "_27435_", "_27436_", "_27438_", "_27439_", "_27440_", "_27443_", "_27444_", "_27445_", "_27447_", "_27451_", "_27452_", "_27453_", "_27455_", "_27456_", "_27458_", "_27460_", "_27461_", "_27463_", "_27467_", "_27468_", "_27469_", "_27471_", "_27472_", "_27474_", "_27476_", "_27477_", "_27478_", "_27480_", "_27484_", "_27485_", "_27486_", "_27488_", "_27489_", "_27491_", "_27493_", "_27494_", "_27495_", "_27497_", "_27501_", "_27502_", "_27503_", "_27505_", "_27506_", "_27508_", "_27510_", "_27511_", "_27512_", "_27514_", "_27518_", "_27519_", "_27520_", "_27522_", "_27523_", "_27525_", "_27527_", "_27528_", "_27530_", "_27534_", "_27535_", "_27536_", "_27538_", "_27539_", "_27541_", "_27546_", "_27549_", "_27551_", "_27552_", "_27554_", "_27555_", "_27557_", "_27559_", "_27560_", "_27562_", "_27566_", "_27567_", "_27568_", "_27570_", "_27571_", "_27573_", "_27575_", "_27576_", "_27578_", "_27581_", "_27583_", "_27584_", "_27586_", "_27587_", "_27589_", "_27591_", "_27592_", "_27594_", "_27598_", "_27599_", "_27600_", "_28682_", "_28743_", "_28744_", "_28746_", "_28747_", "_28748_", "_29092_", "_29095_", "_29102_", "_29103_", "_29109_", "_29114_", "_29115_", "_29124_", "_29125_", "_29128_", "_29136_", "_29151_", "_29152_", "_29155_", "_29159_", "_29163_", "_29164_", "_29168_", "_29169_", "_29170_", "_29187_", "_29191_", "_29202_", "_29203_", "_29226_", "_29227_", "_29232_", "_29245_", "_29246_", "_29248_", "_29251_", "_29254_", "_29255_", "_29256_", "_29261_", "_29262_", "_29263_", "_29283_", "_29286_", "_29287_", "_29292_", "_29293_", "_29297_", "_29309_", "_29310_", "_29313_", "_29314_", "_29316_", "_29321_", "_29324_", "_29325_", "_29341_", "_29342_", "_29344_", "_29345_", "_29348_", "_29350_", "_29352_", "_29353_", "_29358_", "_29363_", "_29366_", "_29369_", "_29370_", "_29380_", "_29381_", "_29385_", "_29386_", "_29388_", "_29392_", "_29399_", "_29403_", "_29408_", "_29410_", "_29422_", "_29428_", "_29429_", "_29433_", "_29439_", "_29440_", "_29455_", "_29456_", "_29457_", "_29473_", "_29475_", "_29476_", "_29485_", "_29486_", "_29489_", "_29496_", "_29497_", "_29518_", "_29521_", "_29522_", "_29525_", "_29526_", "_29530_", "_29532_", "_29533_", "_29534_", "_29549_", "_29550_", "_29556_", "_29557_", "_29563_", "_29564_", "_29568_", "_29580_", "_29583_", "_29584_", "_29586_", "_29587_", "_29591_", "_29595_", "_29596_", "_29597_", "_29598_", "_29600_", "_29614_", "_29616_", "_29617_", "_29619_", "_29621_", "_29622_", "_29624_", "_29625_", "_29626_", "_29630_", "_29634_", "_29635_", "_29640_", "_29641_", "_29648_", "_29651_", "_29655_", "_29656_", "_29661_", "_29662_", "_29672_", "_29673_", "_29679_", "_29680_", "_29681_", "_29692_", "_29693_", "_29695_", "_29699_", "_29700_", "_29709_", "_29710_", "_29711_", "_29726_", "_29727_", "_29737_", "_29738_", "_29743_", "_29757_", "_29758_", "_29760_", "_29764_", "_29767_", "_29768_", "_29773_", "_29774_", "_29775_", "_29788_", "_29793_", "_29796_", "_29797_", "_29801_", "_29802_", "_29816_", "_29817_", "_29825_", "_29826_", "_29832_", "_29833_", "_29837_", "_29849_", "_29852_", "_29853_", "_29855_", "_29856_", "_29859_", "_29863_", "_29864_", "_29868_", "_29883_", "_29885_", "_29886_", "_29888_", "_29889_", "_29893_", "_29894_", "_29903_", "_29904_", "_29924_", "_29925_", "_29928_", "_29931_", "_29938_", "_29941_", "_29949_", "_29950_", "_29961_", "_29962_", "_29972_", "_29973_", "_29976_", "_29977_", "_29978_", "_29979_", "_29993_", "_29994_", "_30004_", "_30005_", "_30012_", "_30014_", "_30023_", "_30024_", "_30027_", "_30031_", "_30034_", "_30035_", "_30042_", "_30044_", "_30045_", "_30046_", "_30058_", "_30059_", "_30066_", "_30067_", "_30071_", "_30072_", "_30074_", "_30088_", "_30092_", "_30093_", "_30096_", "_30097_", "_30106_", "_30107_", "_30120_", "_30121_", "_30124_", "_30125_", "_30127_", "_30131_", "_30135_", "_30136_", "_30138_", "_30140_", "_30156_", "_30158_", "_30159_", "_30161_", "_30164_", "_30166_", "_30167_", "_30176_", "_30177_", "rebuffer1137", "rebuffer1138", "rebuffer1144", "rebuffer1145", "rebuffer1148", "rebuffer1149", "rebuffer1150", "rebuffer1151", "rebuffer1152", "rebuffer1153", "rebuffer1154", "rebuffer1155", "rebuffer1156", "rebuffer1157", "rebuffer1158", "rebuffer563", "rebuffer564", "rebuffer565", "rebuffer582", "rebuffer584", "rebuffer585", "rebuffer598", "rebuffer599", "rebuffer600", "rebuffer601", "rebuffer641", "rebuffer642", "rebuffer654", "rebuffer655", "rebuffer656", "rebuffer657", "rebuffer658", "rebuffer659", "rebuffer660", "rebuffer661", "rebuffer662", "rebuffer664", "rebuffer665", "rebuffer666", "rebuffer667", "rebuffer668", "rebuffer669", "rebuffer670", "rebuffer671", "rebuffer672", "rebuffer673", "rebuffer702", "rebuffer707", "rebuffer708", "rebuffer709", "rebuffer710", "rebuffer726", "rebuffer731", "rebuffer732", "rebuffer733", "rebuffer734", "rebuffer735", "rebuffer745", "rebuffer749", "rebuffer752", "rebuffer768", "rebuffer769", "rebuffer770", "rebuffer771", "rebuffer772", "rebuffer773", "rebuffer774", "rebuffer867", "rebuffer893", "rebuffer895", "rebuffer896", "rebuffer897", "rebuffer898"]
reason = "the ECO removes these cells: logic of the changed registers that drives nothing once the new logic is in, with its hold and repair buffers"
