# Frozen cells that the netlist change removes, written by scripts/eco_patch.py; do not edit
[frozen]
except = ["_18439_", "_18441_", "_18720_", "_18726_", "_18730_", "_18733_", "_18736_", "_18738_", "_18742_", "_18745_", "_18748_", "_18751_", "_18754_", "_18756_", "_18758_", "_18760_", "_18763_", "_18765_", "_18767_", "_18769_", "_18780_", "_18781_", "_19312_", "_19315_", "_19317_", "_19318_", "_19320_", "_19322_", "_19323_", "_19324_", "_19326_", "_19327_", "_19328_", "_19329_", "_19330_", "_19331_", "_19332_", "_19333_", "_25351_", "_25396_", "_25401_", "_25402_", "_25403_", "_25405_", "_25408_", "_25410_", "_25413_", "_25414_", "_25415_", "_25416_", "_25419_", "_25421_", "_25424_", "_25426_", "_25427_", "_25430_", "_25432_", "_25436_", "_25437_", "_25438_", "_25441_", "_25443_", "_25446_", "_25448_", "_25449_", "_25452_", "_25454_", "_25457_", "_25458_", "_25459_", "_25460_", "_25465_", "_25470_", "_25475_", "_25480_", "_26567_", "_26674_", "_26675_", "_27085_", "_27086_", "_27176_", "_27177_", "_27178_", "_27179_", "_27181_", "_27182_", "_27184_", "_27186_", "_27188_", "_27190_", "_27191_", "_27192_", "_27193_", "_27194_", "_27195_", "_27196_", "_27197_", "_27198_", "_27199_", "_27202_", "_27207_", "_27209_", "_27213_", "_27215_", "_27218_", "_27221_", "_27225_", "_27228_", "_27232_", "_27234_", "_27238_", "_27240_", "_27241_", "_27242_", "_27243_", "_27247_", "_27248_", "_27249_", "_27252_", "_27253_", "_27254_", "_27256_", "_27257_", "_27258_", "_27261_", "_27262_", "_27264_", "_27265_", "_27266_", "_27269_", "_27270_", "_27272_", "_27273_", "_27274_", "_27277_", "_27278_", "_27280_", "_27281_", "_27282_", "_27285_", "_27286_", "_27289_", "_27292_", "_27293_", "_27297_", "_27298_", "_27299_", "_27302_", "_27303_", "_27305_", "_27306_", "_27307_", "_27310_", "_27311_", "_27313_", "_27314_", "_27315_", "_27318_", "_27319_", "_27321_", "_27322_", "_27323_", "_27326_", "_27327_", "_27329_", "_27330_", "_27331_", "_27334_", "_27335_", "_27337_", "_27338_", "_27339_", "_27342_", "_27343_", "_27344_", "_27346_", "_27347_", "_27348_", "_27351_", "_27352_", "_27354_", "_27355_", "_27356_", "_27359_", "_27360_", "_27361_", "_27363_", "_27364_", "_27365_", "_27368_", "_27369_", "_27370_", "_27372_", "_27373_", "_27374_", "_27377_", "_27378_", "_27380_", "_27381_", "_27382_", "_27385_", "_27386_", "_27387_", "_27389_", "_27390_", "_27391_", "_27394_", "_27395_", "_27396_", "_27398_", "_27399_", "_27400_", "_27403_", "_27404_", "_27405_", "_27407_", "_27408_", "_27409_", "_27412_", "_27413_", "_27415_", "_27416_", "_27417_", "_27420_", "_27421_", "_27423_", "_27424_", "_27425_", "_27428_", "_27429_", "_27431_", "_27432_", "_27433_", "_27436_", "_27437_", "_27438_", "_27440_", "_27441_", "_27442_", "_27445_", "_27446_", "_27449_", "_27452_", "_27453_", "_27454_", "_27457_", "_27460_", "_27461_", "_27462_", "_27464_", "_27465_", "_27466_", "_27469_", "_27470_", "_27471_", "_27473_", "_27474_", "_27475_", "_27481_", "_27482_", "_27483_", "_27486_", "_27487_", "_27489_", "_27490_", "_27491_", "_27498_", "_27499_", "_27500_", "_27503_", "_27504_", "_28595_", "_28597_", "_28598_", "_28599_", "_28934_", "_28935_", "_28936_", "_28940_", "_28941_", "_28942_", "_28943_", "_28944_", "_28947_", "_28948_", "_28949_", "_28951_", "_28952_", "_28954_", "_28955_", "_28956_", "_28959_", "_28961_", "_28965_", "_28966_", "_28967_", "_28968_", "_28969_", "_28970_", "_28971_", "_28972_", "_28973_", "_28975_", "_28976_", "_28977_", "_28978_", "_28979_", "_28980_", "_28981_", "_28982_", "_28983_", "_28984_", "_28985_", "_28986_", "_28987_", "_28990_", "_28991_", "_28992_", "_28993_", "_28994_", "_28995_", "_28996_", "_28999_", "_29000_", "_29001_", "_29002_", "_29003_", "_29005_", "_29006_", "_29008_", "_29009_", "_29010_", "_29011_", "_29013_", "_29014_", "_29016_", "_29017_", "_29018_", "_29019_", "_29020_", "_29021_", "_29022_", "_29023_", "_29024_", "_29025_", "_29026_", "_29027_", "_29028_", "_29030_", "_29031_", "_29032_", "_29033_", "_29034_", "_29035_", "_29036_", "_29037_", "_29046_", "_29047_", "_29048_", "_29050_", "_29052_", "_29054_", "_29056_", "_29067_", "_29072_", "_29073_", "_29074_", "_29075_", "_29076_", "_29077_", "_29078_", "_29079_", "_29081_", "_29082_", "_29083_", "_29084_", "_29086_", "_29089_", "_29092_", "_29093_", "_29094_", "_29095_", "_29096_", "_29098_", "_29099_", "_29100_", "_29101_", "_29102_", "_29103_", "_29104_", "_29105_", "_29106_", "_29110_", "_29112_", "_29113_", "_29114_", "_29115_", "_29116_", "_29117_", "_29119_", "_29120_", "_29121_", "_29123_", "_29124_", "_29129_", "_29130_", "_29131_", "_29132_", "_29133_", "_29134_", "_29135_", "_29136_", "_29138_", "_29139_", "_29140_", "_29141_", "_29142_", "_29143_", "_29144_", "_29146_", "_29147_", "_29149_", "_29150_", "_29151_", "_29152_", "_29153_", "_29154_", "_29156_", "_29157_", "_29158_", "_29160_", "_29161_", "_29164_", "_29165_", "_29166_", "_29168_", "_29169_", "_29172_", "_29175_", "_29176_", "_29178_", "_29179_", "_29180_", "_29182_", "_29183_", "_29184_", "_29185_", "_29186_", "_29187_", "_29189_", "_29190_", "_29191_", "_29193_", "_29196_", "_29197_", "_29198_", "_29199_", "_29201_", "_29202_", "_29204_", "_29205_", "_29206_", "_29207_", "_29209_", "_29210_", "_29211_", "_29214_", "_29215_", "_29217_", "_29218_", "_29219_", "_29220_", "_29221_", "_29222_", "_29223_", "_29224_", "_29225_", "_29227_", "_29228_", "_29229_", "_29234_", "_29235_", "_29236_", "_29237_", "_29238_", "_29239_", "_29240_", "_29241_", "_29242_", "_29243_", "_29244_", "_29249_", "_29250_", "_29251_", "_29252_", "_29254_", "_29255_", "_29257_", "_29258_", "_29260_", "_29261_", "_29263_", "_29264_", "_29267_", "_29270_", "_29271_", "_29273_", "_29274_", "_29275_", "_29276_", "_29277_", "_29278_", "_29279_", "_29280_", "_29281_", "_29282_", "_29285_", "_29286_", "_29288_", "_29289_", "_29290_", "_29291_", "_29292_", "_29293_", "_29294_", "_29295_", "_29296_", "_29297_", "_29298_", "_29299_", "_29300_", "_29301_", "_29302_", "_29303_", "_29304_", "_29307_", "_29308_", "_29309_", "_29310_", "_29311_", "_29312_", "_29313_", "_29314_", "_29315_", "_29316_", "_29317_", "_29318_", "_29319_", "_29322_", "_29323_", "_29324_", "_29325_", "_29326_", "_29327_", "_29330_", "_29331_", "_29332_", "_29338_", "_29339_", "_29340_", "_29342_", "_29345_", "_29346_", "_29348_", "_29349_", "_29350_", "_29351_", "_29352_", "_29353_", "_29354_", "_29356_", "_29358_", "_29359_", "_29366_", "_29369_", "_29370_", "_29371_", "_29372_", "_29373_", "_29375_", "_29376_", "_29377_", "_29378_", "_29380_", "_29381_", "_29382_", "_29385_", "_29386_", "_29388_", "_29389_", "_29390_", "_29392_", "_29393_", "_29395_", "_29396_", "_29398_", "_29399_", "_29401_", "_29402_", "_29403_", "_29409_", "_29411_", "_29412_", "_29413_", "_29414_", "_29415_", "_29417_", "_29418_", "_29419_", "_29421_", "_29422_", "_29423_", "_29424_", "_29426_", "_29429_", "_29430_", "_29431_", "_29432_", "_29433_", "_29434_", "_29435_", "_29436_", "_29437_", "_29438_", "_29439_", "_29440_", "_29441_", "_29442_", "_29443_", "_29444_", "_29445_", "_29446_", "_29447_", "_29450_", "_29451_", "_29453_", "_29454_", "_29456_", "_29457_", "_29458_", "_29460_", "_29461_", "_29462_", "_29463_", "_29464_", "_29465_", "_29466_", "_29467_", "_29468_", "_29469_", "_29470_", "_29472_", "_29473_", "_29474_", "_29475_", "_29476_", "_29477_", "_29478_", "_29479_", "_29480_", "_29481_", "_29482_", "_29484_", "_29485_", "_29486_", "_29487_", "_29492_", "_29493_", "_29494_", "_29497_", "_29498_", "_29499_", "_29500_", "_29501_", "_29503_", "_29510_", "_29511_", "_29512_", "_29513_", "_29514_", "_29515_", "_29516_", "_29517_", "_29518_", "_29519_", "_29520_", "_29522_", "_29523_", "_29524_", "_29526_", "_29527_", "_29529_", "_29530_", "_29531_", "_29532_", "_29533_", "_29534_", "_29536_", "_29537_", "_29544_", "_29545_", "_29546_", "_29547_", "_29548_", "_29549_", "_29550_", "_29551_", "_29552_", "_29554_", "_29555_", "_29556_", "_29557_", "_29560_", "_29562_", "_29563_", "_29564_", "_29565_", "_29566_", "_29567_", "_29569_", "_29570_", "_29571_", "_29574_", "_29575_", "_29576_", "_29577_", "_29578_", "_29579_", "_29580_", "_29581_", "_29582_", "_29583_", "_29584_", "_29585_", "_29586_", "_29587_", "_29588_", "_29589_", "_29590_", "_29591_", "_29592_", "_29593_", "_29594_", "_29595_", "_29596_", "_29597_", "_29598_", "_29599_", "_29600_", "_29601_", "_29603_", "_29604_", "_29605_", "_29606_", "_29607_", "_29608_", "_29609_", "_29610_", "_29611_", "_29612_", "_29614_", "_29616_", "_29618_", "_29619_", "_29620_", "_29621_", "_29625_", "_29626_", "_29627_", "_29628_", "_29634_", "_29635_", "_29636_", "_29638_", "_29640_", "_29641_", "_29642_", "_29643_", "_29646_", "_29647_", "_29648_", "_29651_", "_29652_", "_29653_", "_29659_", "_29662_", "_29663_", "_29664_", "_29665_", "_29666_", "_29668_", "_29669_", "_29670_", "_29671_", "_29672_", "_29673_", "_29674_", "_29675_", "_29677_", "_29679_", "_29681_", "_29684_", "_29685_", "_29687_", "_29688_", "_29694_", "_29696_", "_29697_", "_29699_", "_29700_", "_29702_", "_29703_", "_29707_", "_29708_", "_29710_", "_29711_", "_29712_", "_29713_", "_29714_", "_29715_", "_29716_", "_29717_", "_29718_", "_29719_", "_29722_", "_29723_", "_29730_", "_29731_", "_29732_", "_29734_", "_29735_", "_29736_", "_29737_", "_29738_", "_29739_", "_29740_", "_29741_", "_29744_", "_29745_", "_29746_", "_29747_", "_29749_", "_29750_", "_29752_", "_29753_", "_29754_", "_29755_", "_29756_", "_29757_", "_29758_", "_29759_", "_29760_", "_29761_", "_29762_", "_29764_", "_29765_", "_29766_", "_29767_", "_29768_", "_29769_", "_29770_", "_29771_", "_29773_", "_29774_", "_29775_", "_29776_", "_29777_", "_29779_", "_29780_", "_29781_", "_29782_", "_29783_", "_29785_", "_29786_", "_29787_", "_29788_", "_29789_", "_29790_", "_29791_", "_29792_", "_29794_", "_29801_", "_29802_", "_29803_", "_29804_", "_29805_", "_29806_", "_29807_", "_29808_", "_29809_", "_29810_", "_29811_", "_29812_", "_29813_", "_29814_", "_29815_", "_29816_", "_29823_", "_29824_", "_29825_", "_29826_", "_29827_", "_29828_", "_29829_", "_29830_", "_29831_", "_29838_", "_29839_", "_29840_", "_29841_", "_29842_", "_29843_", "_29844_", "_29845_", "_29847_", "_29848_", "_29849_", "_29852_", "_29854_", "_29856_", "_29859_", "_29860_", "_29861_", "_29862_", "_29863_", "_29864_", "_29865_", "_29866_", "_29867_", "_29868_", "_29869_", "_29870_", "_29871_", "_29872_", "_29873_", "_29874_", "_29875_", "_29876_", "_29877_", "_29878_", "_29879_", "_29880_", "_29881_", "_29882_", "_29884_", "_29885_", "_29886_", "_29887_", "_29888_", "_29889_", "_29890_", "_29891_", "_29892_", "_29893_", "_29894_", "_29895_", "_29896_", "_29897_", "_29898_", "_29899_", "_29902_", "_29903_", "_29904_", "_29905_", "_29906_", "_29907_", "_29908_", "_29909_", "_29910_", "_29912_", "_29913_", "_29916_", "_29917_", "_29918_", "_29919_", "_29920_", "_29921_", "_29926_", "_29927_", "_29928_", "_29936_", "_29937_", "_29939_", "_29940_", "_29941_", "_29945_", "_29946_", "_29947_", "_29949_", "_29950_", "_29952_", "_29954_", "_29955_", "_29956_", "_29958_", "_29959_", "_29961_", "_29962_", "_29965_", "_29967_", "_29969_", "_29970_", "_29971_", "_29972_", "_29973_", "_29976_", "_29977_", "_29982_", "_29984_", "_29985_", "_29986_", "_29987_", "_29988_", "_29989_", "_29990_", "_29995_", "_29996_", "_29997_", "_29998_", "_29999_", "_30000_", "_30003_", "_30004_", "_30006_", "_30007_", "_30008_", "_30010_", "_30011_", "_30013_", "_30014_", "_30015_", "_30017_", "_30018_", "_30019_", "_30020_", "_30021_", "_30022_", "_30028_", "_30029_", "_30030_", "_30031_", "_30032_", "_30033_", "_30036_", "_30037_", "_30039_", "_30040_", "_30041_", "_30042_", "_30043_", "_30044_", "_30050_", "_30051_", "_30052_", "_30053_", "_30054_", "_30055_", "_30056_", "_30057_", "_30058_", "_30059_", "_30060_", "_30061_", "_30062_", "_30063_", "_30064_", "_30065_", "_30066_", "_30067_", "_30068_", "_30069_", "_30070_", "_30071_", "_30072_", "_30073_", "_30074_", "_30075_", "_30076_", "_30077_", "_30078_", "_30080_", "_30081_", "_30082_", "_30083_", "_30084_", "_30085_", "_30086_", "_30087_", "_30088_", "_30089_", "_30090_", "_30094_", "_30095_", "_30096_", "_30097_", "_30099_", "_30104_", "_30105_", "_30106_", "_30306_", "_30351_", "_30358_", "_30363_", "_30462_", "_30464_", "_30468_", "_30473_", "_30483_", "_30485_", "_30502_", "_30507_", "_30568_", "_30569_", "rebuffer1671", "rebuffer1672", "rebuffer1674", "rebuffer1675", "rebuffer1676", "rebuffer1677", "rebuffer1680", "rebuffer1681", "rebuffer1683", "rebuffer1684", "rebuffer1687", "rebuffer1688", "rebuffer1689", "rebuffer1692", "rebuffer268", "rebuffer342", "rebuffer344", "rebuffer345", "rebuffer347", "rebuffer348", "rebuffer357", "rebuffer373", "rebuffer374", "rebuffer375", "rebuffer376", "rebuffer377", "rebuffer378", "rebuffer379", "rebuffer380", "rebuffer381", "rebuffer382", "rebuffer383", "rebuffer384", "rebuffer385", "rebuffer388", "rebuffer410", "rebuffer411", "rebuffer412", "rebuffer413", "rebuffer414", "rebuffer415", "rebuffer416", "rebuffer417", "rebuffer418", "rebuffer419", "rebuffer420", "rebuffer421", "rebuffer422", "rebuffer423", "rebuffer424", "rebuffer426", "rebuffer427", "rebuffer428", "rebuffer429", "rebuffer430", "rebuffer431", "rebuffer443", "rebuffer462", "rebuffer466", "rebuffer467", "rebuffer468", "rebuffer469", "rebuffer470", "rebuffer471", "rebuffer472", "rebuffer473", "rebuffer474", "rebuffer475", "rebuffer477", "rebuffer479", "rebuffer480", "rebuffer481", "rebuffer556", "rebuffer587", "rebuffer589", "rebuffer785", "rebuffer787", "remap1710", "remap1711", "remap1712", "remap1713", "remap1714", "remap1715"]
reason = "the ECO removes these cells: logic of the changed registers that drives nothing once the new logic is in, with its hold and repair buffers"
