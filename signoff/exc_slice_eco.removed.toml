# Frozen cells that the netlist change removes, written by scripts/eco_patch.py; do not edit
[frozen]
except = ["_22601_", "_22602_", "_22627_", "_23135_", "_23694_", "_23696_", "_23697_", "_23698_", "_23700_", "_23702_", "_23703_", "_23704_", "_23705_", "_23707_", "_31215_", "_31216_", "_31239_", "_31241_", "_31243_", "_31248_", "_31251_", "_31253_", "_31254_", "_31255_", "_31257_", "_31261_", "_31263_", "_31265_", "_31266_", "_31267_", "_31268_", "_31273_", "_31277_", "_31279_", "_31286_", "_31288_", "_31290_", "_31292_", "_31298_", "_31300_", "_31302_", "_31303_", "_31304_", "_31310_", "_31313_", "_31323_", "_32291_", "_32292_", "_32293_", "_32295_", "_32296_", "_32297_", "_32298_", "_32300_", "_32301_", "_32303_", "_32306_", "_32307_", "_32309_", "_32310_", "_32319_", "_32323_", "_32327_", "_32329_", "_32331_", "_32332_", "_32334_", "_32336_", "_32340_", "_32342_", "_32344_", "_32350_", "_32352_", "_32356_", "_32358_", "_32360_", "_35692_", "_35693_", "_35694_", "_35695_", "_35696_", "_35697_", "_36235_", "_36238_", "_36301_", "_36302_", "_36304_", "_36305_", "_36309_", "_36312_", "_36317_", "_36322_", "_36327_", "_36331_", "_36334_", "_36338_", "_36342_", "_36347_", "_36354_", "_36359_", "_36364_", "_36367_", "_36368_", "_36369_", "_36371_", "_36379_", "_36380_", "_36381_", "_36384_", "_36388_", "_36406_", "_36412_", "_36414_", "_36415_", "_36416_", "_36418_", "_36424_", "_36425_", "_36430_", "_36435_", "_36440_", "_36446_", "_36449_", "_36452_", "_36455_", "_36458_", "_36459_", "_36461_", "_36465_", "_36466_", "_36479_", "_36490_", "_36493_", "_36494_", "_36495_", "_36498_", "_36499_", "_36514_", "_36519_", "_36526_", "_36529_", "_36534_", "_36537_", "_36542_", "_36543_", "_36557_", "_36565_", "_36566_", "_36571_", "_36572_", "_36573_", "_36581_", "_36585_", "_36607_", "_36608_", "_36610_", "_36639_", "_36640_", "_36648_", "_36652_", "_36674_", "_36690_", "_36706_", "_36718_", "_36740_", "_36742_", "_36750_", "_36772_", "_36784_", "_36805_", "_36806_", "_36823_", "_36834_", "_36837_", "_36847_", "_36858_", "_36874_", "_36876_", "_36901_", "_36904_", "_36910_", "_36912_", "_36914_", "_36926_", "_36928_", "_36930_", "_36938_", "_36953_", "_36970_", "_36982_", "_37004_", "_37005_", "_37007_", "_37036_", "_37069_", "_37070_", "_37097_", "_37100_", "_37134_", "_37136_", "_37161_", "_37164_", "_37197_", "_37198_", "_37225_", "_37228_", "_37263_", "_37264_", "_37287_", "_37290_", "_37305_", "_37306_", "_37323_", "_37325_", "_37339_", "_37350_", "_37353_", "_37359_", "_37375_", "_37377_", "_37379_", "_37387_", "_37389_", "_37414_", "_37417_", "_37423_", "_37427_", "_37439_", "_37441_", "_37443_", "_37447_", "_37452_", "_37453_", "_37454_", "_37455_", "_37456_", "_37458_", "_37459_", "_37460_", "_37461_", "_37462_", "_37463_", "_37464_", "_37466_", "_37472_", "_37473_", "_37475_", "_37481_", "_37482_", "_37484_", "_37490_", "_37491_", "_37493_", "_37494_", "_37495_", "_37499_", "_37500_", "_37502_", "_37503_", "_37504_", "_37508_", "_37509_", "_37511_", "_37517_", "_37518_", "_37520_", "_37526_", "_37527_", "_37529_", "_37535_", "_37536_", "_37538_", "_37544_", "_37545_", "_37547_", "_37553_", "_37554_", "_37556_", "_37557_", "_37558_", "_37562_", "_37563_", "_37565_", "_37571_", "_37572_", "_37574_", "_37580_", "_37581_", "_37583_", "_37584_", "_37585_", "_37589_", "_37590_", "_37592_", "_37593_", "_37594_", "_37598_", "_37599_", "_37601_", "_37602_", "_37603_", "_37607_", "_37608_", "_37610_", "_37611_", "_37612_", "_37616_", "_37617_", "_37619_", "_37620_", "_37621_", "_37625_", "_37626_", "_37628_", "_37629_", "_37630_", "_37634_", "_37635_", "_37637_", "_37643_", "_37644_", "_37646_", "_37647_", "_37648_", "_37652_", "_37653_", "_37655_", "_37656_", "_37657_", "_37661_", "_37662_", "_37664_", "_37670_", "_37671_", "_37673_", "_37679_", "_37680_", "_37682_", "_37683_", "_37684_", "_37688_", "_37689_", "_37691_", "_37692_", "_37693_", "_37697_", "_37698_", "_37700_", "_37701_", "_37702_", "_37706_", "_37707_", "_37709_", "_37713_", "_37714_", "_37716_", "_37717_", "_37721_", "_37722_", "_37724_", "_37730_", "_37731_", "_37733_", "_37734_", "_37735_", "_37739_", "_37740_", "_37742_", "_38662_", "_38666_", "_38667_", "_38668_", "_38669_", "_38714_", "_38726_", "_38727_", "_38729_", "_38731_", "_38732_", "_38736_", "_38737_", "_38745_", "_38747_", "_38749_", "_38757_", "_38758_", "_38763_", "_38765_", "_38771_", "_38773_", "_38776_", "_38777_", "_38783_", "_38784_", "_38785_", "_38790_", "_38791_", "_38793_", "_38794_", "_38816_", "_38818_", "_38819_", "_38821_", "_38823_", "_38824_", "_38826_", "_38998_", "_39005_", "_39012_", "_39014_", "_39015_", "rebuffer437", "rebuffer438", "rebuffer455", "rebuffer464", "rebuffer465", "rebuffer466", "rebuffer467", "rebuffer468", "rebuffer533", "rebuffer534", "rebuffer535", "rebuffer536", "rebuffer537", "rebuffer538", "rebuffer539", "rebuffer540", "rebuffer670", "rebuffer671", "rebuffer672", "rebuffer673", "rebuffer674", "rebuffer675", "rebuffer676", "rebuffer677", "rebuffer678", "rebuffer679", "rebuffer680", "rebuffer681", "rebuffer682", "rebuffer683", "rebuffer684", "rebuffer685", "rebuffer686", "rebuffer687", "rebuffer688", "rebuffer689", "rebuffer690", "rebuffer691", "rebuffer692", "rebuffer693", "rebuffer694", "rebuffer695", "rebuffer696", "rebuffer697", "rebuffer698", "rebuffer699", "rebuffer700", "rebuffer701", "rebuffer702", "rebuffer703", "rebuffer704", "rebuffer705", "rebuffer706", "rebuffer707", "rebuffer708", "rebuffer709", "rebuffer710", "rebuffer711", "rebuffer712", "rebuffer728", "rebuffer729", "rebuffer730", "rebuffer821", "rebuffer822", "rebuffer908", "rebuffer909", "rebuffer910", "rebuffer938", "rebuffer958", "rebuffer959", "rebuffer962"]
reason = "the ECO removes these cells: logic of the changed registers that drives nothing once the new logic is in, with its hold and repair buffers"
