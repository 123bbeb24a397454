include = ["signoff/ncd.limits.toml", "signoff/ncd.power.toml"]
design = "eco/design.json"
patience = 3

[vars]
layout = "build/flow/results/asap7/ncd/eco1"
synth = "build/eco/synth"

[files]
synth = "$synth/synth.v"
def = "$layout/6_final.def"
gds = "$layout/6_final.gds"

# functional ECO 1: the base's routed database with the patched RTL's changed registers and their fan-in
# cones; goals of this job only. The cones copied from the patched synthesis hold 3,169 cells (713 registers
# and 2,456 gates, most of them the sixteen-word hidden store of the GRU and its read), and the transition,
# setup and hold repair of their new wires about doubles a copied cone, as it did for the register patch
# alone (376 copied cells became 730 cells added and 1,552 nets rerouted). Three times the copy bounds the
# cells added, and four and a half nets a copied cell the nets rerouted.
[[goal]]
figure = "cells_added"
max = 9500

[[goal]]
figure = "nets_rerouted"
max = 14300

# the base's final layout is the start. M8 and M9 carry only the supply grid and stay as they are; M1 to M7
# also hold the new cells' pin vias and wires. The except list is written by eco/frozen_except.py from the
# ECO's patch and its list of removed cells.
[frozen]
start = "$layout/start.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
layers = ["M8", "M9"]
except = ["eco1_clkbuf_*", "u_activation.queue_layer*", "u_post.act_17*", "u_post.clipped_s7*", "u_post.copy_count*", "u_post.copy_select*", "u_post.copy_start$_SDFF_PP0_", "u_post.copy_valid$_SDFF_PP0_", "u_post.gen_fifo_entry*", "u_post.gen_hidden*", "u_post.gen_queue_entry*", "u_post.hidden_update_index*", "u_post.pack_unit*", "u_post.pcm_clipped*", "u_post.post_write_layer*", "u_post.read_unit*", "u_post.unit_select*", "u_registers.clipped_samples*", "u_sequencer.hidden_write_index*", "u_sequencer.in_place_busy$_SDFFE_PP0P_", "u_sequencer.load_index*", "u_sequencer.select*", "u_sequencer.step_words*", "_116479_", "_117208_", "_117209_", "_117210_", "_117211_", "_117212_", "_117213_", "_117214_", "_117215_", "_117339_", "_117340_", "_117341_", "_117342_", "_117343_", "_117344_", "_117345_", "_117346_", "_117347_", "_117348_", "_117350_", "_117351_", "_117352_", "_117353_", "_117547_", "_117552_", "_117555_", "_117739_", "_117807_", "_122471_", "_138395_", "_138396_", "_138397_", "_138398_", "_138399_", "_138400_", "_139316_", "_139317_", "_139318_", "_139319_", "_139320_", "_139321_", "_139322_", "_139323_", "_139324_", "_139325_", "_139327_", "_139330_", "_139331_", "_139332_", "_139333_", "_139334_", "_139335_", "_139336_", "_139337_", "_139338_", "_139339_", "_139340_", "_139341_", "_139343_", "_139344_", "_139345_", "_139346_", "_139347_", "_139349_", "_139350_", "_139351_", "_139353_", "_139354_", "_139356_", "_139358_", "_139359_", "_139360_", "_139361_", "_139362_", "_139364_", "_139366_", "_139367_", "_139368_", "_139369_", "_139371_", "_139372_", "_139373_", "_139374_", "_139375_", "_139376_", "_139378_", "_139379_", "_139380_", "_139381_", "_139382_", "_139383_", "_139384_", "_139385_", "_139386_", "_139387_", "_139388_", "_139389_", "_139390_", "_139391_", "_139392_", "_139394_", "_139395_", "_139396_", "_139397_", "_139398_", "_139400_", "_139401_", "_139402_", "_139403_", "_139404_", "_139405_", "_139406_", "_139407_", "_139408_", "_139409_", "_139410_", "_139412_", "_139413_", "_139414_", "_139415_", "_139416_", "_139417_", "_139418_", "_139419_", "_139420_", "_139421_", "_139422_", "_139423_", "_139424_", "_139425_", "_139426_", "_139427_", "_139428_", "_139429_", "_139430_", "_139431_", "_139432_", "_139433_", "_139434_", "_139435_", "_139436_", "_139437_", "_139439_", "_139440_", "_139441_", "_139442_", "_139443_", "_139444_", "_139445_", "_139446_", "_139447_", "_139448_", "_139449_", "_139450_", "_139451_", "_139452_", "_139453_", "_139455_", "_139456_", "_139457_", "_139458_", "_139459_", "_139460_", "_139461_", "_139462_", "_139463_", "_139464_", "_139465_", "_139466_", "_139467_", "_139468_", "_139470_", "_139471_", "_139472_", "_139473_", "_139474_", "_139475_", "_139476_", "_139477_", "_139478_", "_139479_", "_139480_", "_139481_", "_139482_", "_139483_", "_139488_", "_139489_", "_139490_", "_139491_", "_139492_", "_139493_", "_139494_", "_139495_", "_139496_", "_139497_", "_139498_", "_139499_", "_139500_", "_139501_", "_139502_", "_139503_", "_139504_", "_139505_", "_139506_", "_139507_", "_139508_", "_139509_", "_139510_", "_139511_", "_139512_", "_139513_", "_139514_", "_139515_", "_139518_", "_139519_", "_139520_", "_139521_", "_139522_", "_139523_", "_139524_", "_139525_", "_139526_", "_139527_", "_139528_", "_139529_", "_139530_", "_139531_", "_139532_", "_139533_", "_139534_", "_139535_", "_139536_", "_139537_", "_139538_", "_139539_", "_139540_", "_139541_", "_139542_", "_139543_", "_139544_", "_139545_", "_139546_", "_139547_", "_139548_", "_139549_", "_139550_", "_139551_", "_139552_", "_139553_", "_139554_", "_139555_", "_139556_", "_139558_", "_139559_", "_139560_", "_139561_", "_139562_", "_139563_", "_139564_", "_139565_", "_139566_", "_139567_", "_139568_", "_139569_", "_139570_", "_139571_", "_139572_", "_139573_", "_139575_", "_139576_", "_139577_", "_139578_", "_139579_", "_139580_", "_139581_", "_139582_", "_139583_", "_139584_", "_139585_", "_139587_", "_139588_", "_139589_", "_139590_", "_139591_", "_139592_", "_139593_", "_139594_", "_139595_", "_139596_", "_139597_", "_139598_", "_139599_", "_139600_", "_139601_", "_139602_", "_139603_", "_139604_", "_139605_", "_139606_", "_139607_", "_139608_", "_139609_", "_139610_", "_139611_", "_139612_", "_139613_", "_139614_", "_139616_", "_139617_", "_139619_", "_139620_", "_139621_", "_139622_", "_139623_", "_139624_", "_139625_", "_139626_", "_139627_", "_139628_", "_139629_", "_139630_", "_139633_", "_139634_", "_147422_", "_149782_", "_149784_", "_149786_", "_149788_", "_149798_", "_150008_", "_150117_", "_150118_", "_150173_", "_150175_", "_150176_", "_150177_", "_150178_", "_150179_", "_150181_", "_150182_", "_150183_", "_150184_", "_150185_", "_150186_", "_150187_", "_150188_", "_150189_", "_150190_", "_150191_", "_150192_", "_150193_", "_150194_", "_150195_", "_150310_", "_150419_", "_150631_", "_150724_", "_150725_", "_150726_", "_150727_", "_151203_", "_152276_", "_152277_", "_152788_", "_152790_", "_152791_", "_152793_", "_152794_", "_152795_", "_152796_", "_152797_", "_152798_", "_155121_", "_156055_", "_159616_", "_159619_", "_160488_", "_162847_", "_162848_", "_162849_", "_163032_", "_163033_", "_163035_", "_163036_", "_163037_", "_163038_", "_163039_", "_163040_", "_163041_", "_163042_", "_163043_", "_163044_", "_163045_", "_163046_", "_163047_", "_164484_", "_164485_", "_164486_", "_164646_", "_164647_", "_164648_", "_164649_", "_164673_", "_164674_", "_164686_", "_164687_", "_164712_", "_164737_", "_164743_", "_164744_", "_164745_", "_164748_", "_164750_", "_164767_", "_164768_", "_164769_", "_164770_", "_164772_", "_164773_", "_164775_", "_164776_", "_164777_", "_164778_", "_164779_", "_164780_", "_164781_", "_164782_", "_164784_", "_164785_", "_164786_", "_164787_", "_164788_", "_164789_", "_164790_", "_164791_", "_164792_", "_164793_", "_164797_", "_164798_", "_164799_", "_164800_", "_164801_", "_164802_", "_164803_", "_164804_", "_164805_", "_164806_", "_164808_", "_164809_", "_164810_", "_164811_", "_164812_", "_164813_", "_164815_", "_164816_", "_164817_", "_164818_", "_164819_", "_164820_", "_164821_", "_164822_", "_164823_", "_164824_", "_164825_", "_164826_", "_164827_", "_164828_", "_164829_", "_164830_", "_164831_", "_164832_", "_164833_", "_164834_", "_164835_", "_164836_", "_164837_", "_164838_", "_164839_", "_164840_", "_164841_", "_164842_", "_164843_", "_164844_", "_164845_", "_164846_", "_164847_", "_164848_", "_164849_", "_164850_", "_164851_", "_164852_", "_164853_", "_164854_", "_164855_", "_164856_", "_164857_", "_164858_", "_164859_", "_164860_", "_164861_", "_164862_", "_164863_", "_164864_", "_164865_", "_164866_", "_164867_", "_164868_", "_164869_", "_164870_", "_164871_", "_164872_", "_164873_", "_164874_", "_164875_", "_165336_", "_165337_", "_165338_", "_165339_", "_165340_", "_165341_", "_165342_", "_165344_", "_165345_", "_165346_", "_165347_", "_165691_", "_165692_", "_166145_", "_166146_", "_166147_", "_166154_", "_166155_", "_166348_", "_166349_", "_166350_", "_166351_", "_166352_", "_166353_", "_166602_", "_166603_", "_166652_", "_166653_", "_166654_", "_166655_", "_166656_", "_166657_", "_166658_", "_166659_", "_166660_", "_166661_", "_166662_", "_166663_", "_166664_", "_166665_", "_167877_", "_167878_", "_167879_", "_167880_", "_169058_", "_169059_", "_169064_", "_169065_", "_169066_", "_169067_", "_169127_", "_170144_", "_170145_", "_170146_", "_170147_", "_170148_", "_170149_", "_170150_", "_170151_", "_170152_", "_170153_", "_170154_", "_170155_", "_170156_", "_170157_", "_170158_", "_170159_", "_170980_", "_170981_", "_170983_", "_170984_", "_170985_", "_170986_", "_170988_", "_170989_", "_170991_", "_170992_", "_170994_", "_171026_", "_171027_", "_171028_", "_171029_", "_171030_", "_171031_", "_171032_", "_171033_", "_171034_", "_171035_", "_171036_", "_171037_", "_171038_", "_171039_", "_171040_", "_171041_", "_171042_", "_171043_", "_171044_", "_171045_", "_171046_", "_171048_", "_171049_", "_171051_", "_171052_", "_171054_", "_171055_", "_171058_", "_171059_", "_171061_", "_171062_", "_171064_", "_171065_", "_171066_", "_171068_", "_171069_", "_171071_", "_171072_", "_171074_", "_171075_", "_171077_", "_171078_", "_171080_", "_171081_", "_171083_", "_171084_", "_171086_", "_171087_", "_171089_", "_171090_", "_171091_", "_171093_", "_171094_", "_171096_", "_171097_", "_171099_", "_171100_", "_171102_", "_171103_", "_171105_", "_171106_", "_171108_", "_171109_", "_171111_", "_171112_", "_171113_", "_171115_", "_171116_", "_171118_", "_171119_", "_171121_", "_171122_", "_171124_", "_171125_", "_171127_", "_171128_", "_171130_", "_171131_", "_171133_", "_171134_", "_172166_", "_173153_", "_173154_", "_173162_", "_173163_", "_173164_", "_173165_", "_173200_", "_173201_", "_173202_", "_173203_", "_173204_", "_173205_", "_173206_", "_173207_", "_173208_", "_173209_", "_173210_", "_173211_", "_173212_", "_173213_", "_173214_", "_173215_", "_173216_", "_173217_", "_173218_", "_173219_", "_173220_", "_173221_", "_173222_", "_173223_", "_173224_", "_173225_", "_173226_", "_173227_", "_173228_", "_173229_", "_173230_", "_173231_", "_173232_", "_173233_", "_174127_", "_174146_", "_174147_", "_174148_", "_174149_", "_174252_", "_174614_", "_175927_", "_175928_", "_175929_", "_175930_", "_176163_", "_176164_", "_176165_", "_177359_", "_177360_", "_177507_", "_177508_", "_177509_", "_177510_", "_177525_", "_177526_", "_177611_", "_177612_", "_177613_", "_177614_", "_177615_", "_177616_", "_178429_", "_178430_", "_179062_", "_179063_", "_179064_", "_179065_", "_179066_", "_179067_", "_179068_", "_179069_", "_179070_", "_179071_", "_179072_", "_179073_", "_179074_", "_179075_", "_179076_", "_179077_", "_179078_", "_179079_", "_179080_", "_179081_", "_179082_", "_179153_", "_179154_", "_179155_", "_179156_", "_179157_", "_179158_", "_179159_", "_179160_", "_179161_", "_179162_", "_180089_", "_180091_", "_180444_", "_180445_", "_180695_", "_180696_", "_181004_", "_181137_", "_181138_", "_181216_", "_181217_", "_181218_", "_181222_", "_181226_", "_181230_", "_181947_", "_181948_", "_181949_", "_182471_", "_182479_", "_182480_", "_183502_", "_183510_", "_183513_", "_183514_", "_183519_", "_183520_", "_183567_", "_184488_", "_185090_", "_185091_", "_185092_", "_185093_", "_185094_", "_185697_", "_185719_", "_185727_", "_185731_", "_185734_", "_185736_", "_185740_", "_185744_", "_185746_", "_185748_", "_185750_", "_185752_", "_185759_", "_185769_", "_186202_", "_186203_", "_186204_", "_186205_", "_186206_", "_186207_", "_186208_", "clkbuf_0__038858_", "clkbuf_0__038897_", "clockgate$_18", "clockgate$_57", "hold151715", "hold151716", "hold151717", "hold151729", "hold151730", "hold151775", "hold151776", "hold151866", "hold151889", "hold151890", "hold151907", "hold151913", "hold151974", "hold152494", "hold152495", "hold152498", "hold152499", "hold152520", "hold152521", "hold152594", "hold152595", "hold152604", "hold152605", "hold152666", "hold152667", "hold152668", "hold152669", "hold152771", "hold152806", "hold152825", "hold152837", "hold152849", "hold152905", "hold152935", "hold152936", "hold152937", "hold153291", "hold153292", "hold153574", "hold153581", "hold153584", "hold153599", "hold153600", "hold153601", "hold153602", "hold153608", "hold153611", "hold153616", "hold153620", "hold153623", "hold153627", "hold153628", "hold153629", "hold153630", "hold153634", "hold153642", "hold153645", "hold153649", "hold154022", "hold154050", "hold154072", "hold156992", "hold157036", "hold157063", "hold157075", "hold157081", "hold157089", "hold157092", "hold157112", "hold157201", "hold157287", "hold157414", "hold157433", "hold157461", "hold157549", "hold157592", "hold157598", "hold157603", "hold157616", "hold157618", "hold157629", "hold157631", "hold157635", "hold157638", "hold157643", "hold157646", "hold157649", "hold157652", "hold157789", "hold157873", "hold157914", "hold157977", "hold158023", "hold158026", "hold158029", "hold158075", "hold158199", "hold201477", "hold201479", "hold201492", "hold201496", "hold201540", "hold201552", "hold201566", "hold201634", "hold201641", "hold201655", "hold201701", "hold201703", "hold201798", "hold201803", "hold201807", "hold201808", "hold201815", "hold201830", "hold201831", "hold201832", "hold201940", "hold201949", "hold201983", "hold201989", "hold201991", "hold202003", "hold202075", "hold202097", "hold202098", "hold202157", "hold202227", "hold202240", "hold202255", "hold202262", "hold202280", "hold202320", "hold202426", "hold202453", "hold202520", "hold202521", "hold202549", "hold202597", "hold202617", "hold202620", "hold202637", "hold202708", "hold202734", "hold202745", "hold202746", "hold202851", "hold202854", "hold202874", "hold202934", "hold202936", "hold202942", "hold202944", "hold202959", "hold202985", "hold203026", "hold203038", "load_slew108571", "load_slew108573", "load_slew108647", "load_slew108648", "load_slew108649", "load_slew108650", "load_slew108651", "load_slew108652", "load_slew108679", "load_slew109285", "load_slew109409", "load_slew111550", "load_slew112339", "load_slew112864", "load_slew114460", "load_slew114739", "load_slew115446", "load_slew116328", "load_slew116340", "load_slew116341", "load_slew116683", "load_slew117077", "load_slew117093", "load_slew117094", "load_slew119434", "load_slew119458", "load_slew119892", "load_slew120519", "load_slew162614", "load_slew162872", "load_slew165413", "load_slew165414", "load_slew165425", "load_slew165441", "load_slew165443", "load_slew165482", "load_slew165483", "load_slew165484", "load_slew165493", "load_slew165704", "load_slew165707", "load_slew165708", "load_slew165768", "load_slew166844", "load_slew167035", "load_slew167046", "load_slew167258", "load_slew168172", "load_slew169146", "load_slew169487", "load_slew169488", "load_slew170012", "load_slew170014", "load_slew171518", "load_slew172108", "load_slew172348", "load_slew173886", "load_slew174231", "load_slew174926", "load_slew175478", "load_slew176161", "load_slew176229", "load_slew176230", "load_slew176232", "load_slew176233", "load_slew176483", "load_slew176484", "load_slew176485", "load_slew177358", "load_slew177502", "load_slew178279", "load_slew178307", "load_slew178519", "load_slew178520", "load_slew178521", "load_slew178522", "load_slew178576", "load_slew178638", "load_slew178639", "load_slew178750", "load_slew178796", "load_slew178797", "load_slew179335", "load_slew179458", "load_slew179480", "load_slew179660", "load_slew179944", "load_slew179945", "load_slew180533", "load_slew181179", "load_slew181180", "load_slew181298", "load_slew181354", "load_slew181551", "load_slew181722", "load_slew182899", "rebuffer100022", "rebuffer100023", "rebuffer101617", "rebuffer102856", "rebuffer102864", "rebuffer104860", "rebuffer107527", "rebuffer107528", "rebuffer107779", "rebuffer126832", "rebuffer126833", "rebuffer129148", "rebuffer130419", "rebuffer130420", "rebuffer130421", "rebuffer131310", "rebuffer131391", "rebuffer131392", "rebuffer132492", "rebuffer132493", "rebuffer132494", "rebuffer132495", "rebuffer132552", "rebuffer132553", "rebuffer132554", "rebuffer132599", "rebuffer132888", "rebuffer132896", "rebuffer132897", "rebuffer133421", "rebuffer133454", "rebuffer133455", "rebuffer133456", "rebuffer133457", "rebuffer133902", "rebuffer133906", "rebuffer134304", "rebuffer134368", "rebuffer134369", "rebuffer134481", "rebuffer134482", "rebuffer134547", "rebuffer139540", "rebuffer139541", "rebuffer139542", "rebuffer140135", "rebuffer140136", "rebuffer140249", "rebuffer140252", "rebuffer140253", "rebuffer140254", "rebuffer142924", "rebuffer142925", "rebuffer143036", "rebuffer143038", "rebuffer143138", "rebuffer143189", "rebuffer143190", "rebuffer143191", "rebuffer143195", "rebuffer143308", "rebuffer146059", "rebuffer146171", "rebuffer146172", "rebuffer146196", "rebuffer146275", "rebuffer146484", "rebuffer34440", "rebuffer34451", "rebuffer40711", "rebuffer40951", "rebuffer41898", "rebuffer41899", "rebuffer41902", "rebuffer41903", "rebuffer41905", "rebuffer41906", "rebuffer41910", "rebuffer41911", "rebuffer42264", "rebuffer42497", "rebuffer42577", "rebuffer42578", "rebuffer42579", "rebuffer42580", "rebuffer42583", "rebuffer42585", "rebuffer42586", "rebuffer42588", "rebuffer42592", "rebuffer42593", "rebuffer42594", "rebuffer42595", "rebuffer42710", "rebuffer42711", "rebuffer43497", "rebuffer43498", "rebuffer55776", "rebuffer60123", "rebuffer82826", "rebuffer82837", "rebuffer82843", "rebuffer85791", "rebuffer88443", "rebuffer91199", "rebuffer91654", "rebuffer94023", "rebuffer94024", "rebuffer94025", "rebuffer94026", "rebuffer94027", "rebuffer94343", "rebuffer94346", "rebuffer94347", "rebuffer95186", "rebuffer95189", "rebuffer95191", "rebuffer95419", "rebuffer96071", "rebuffer97055", "rebuffer97057", "rebuffer97948", "rebuffer99975", "rebuffer99976", "remap135314", "remap136253", "remap136254", "remap136287", "remap136631", "remap136737", "remap136738", "remap136921", "remap136924", "remap136925", "remap136928", "remap136932", "remap136959", "remap137000", "remap137095", "remap137136", "remap137326", "remap137352", "remap137468", "remap137470", "remap137530", "remap137535", "remap137536", "remap137542", "remap137543", "remap137552", "remap137563", "remap143377", "remap143382", "remap143383", "remap143387", "remap143388", "remap143389", "remap143390", "remap143396", "remap143417", "remap143585", "remap143586", "remap143613", "remap143884", "remap143915", "remap143950", "remap143989", "remap144030", "remap144181", "remap144182", "remap145282", "remap145475", "remap145476", "remap145599", "remap145602", "remap145786", "remap145794", "remap147026", "remap147027", "remap147151", "remap147324", "remap147325", "remap147575", "remap147576", "remap147836", "remap148073", "remap148074", "remap148081", "remap148082", "remap148083", "remap148088", "remap148089", "remap148090", "remap148091", "remap148094", "remap148097", "remap148098", "remap148112", "remap148114", "remap148199", "remap148200", "remap148206", "remap148215", "remap148216", "remap148219", "remap148220", "remap148221", "remap148279", "remap148280", "remap148283", "remap148489", "remap148492", "remap148519", "remap148567", "remap148568", "remap148569", "remap148571", "remap148573", "remap148575", "remap148576", "remap148577", "remap148578", "remap148579", "remap148580", "remap148581", "remap148582", "remap148584", "remap148585", "remap148586", "remap148588", "remap148591", "remap148592", "remap148593", "remap148597", "remap148773", "remap148774", "remap148869", "remap148870", "remap148997", "remap149007", "remap149014", "remap149037", "remap149038", "remap149039", "remap149066", "remap149067", "remap149078", "remap149121", "remap149122", "remap149123", "remap149125", "remap149126", "remap149127", "remap194200", "remap194304", "remap194305", "remap194462", "remap195114", "remap195852", "remap195853", "remap196063", "remap196289", "remap196290", "remap196293", "remap196294", "remap196322", "remap196323", "remap196324", "remap196493", "remap196494", "remap196545", "remap196546", "remap196550", "remap196551", "remap196625", "remap196626", "remap196833", "remap197011", "remap197012", "remap197458", "remap197506", "remap197507", "remap197508", "remap197510", "remap197562", "remap197568", "remap197569", "remap197639", "remap197640", "remap197754", "remap197755", "remap197756", "remap198020", "remap198021", "remap198022", "remap198023", "remap198024", "remap198026", "remap198060", "remap198061", "remap198139", "remap198140", "remap198171", "remap198265", "remap198266", "remap198267", "remap198268", "remap198519", "remap198560", "remap198561", "remap198562", "remap198563", "remap198668", "remap198673", "remap198674", "remap198675", "remap198677", "remap198678", "remap198681", "remap198937", "remap198938", "remap198939", "remap199003", "remap199004", "remap199015", "remap199022", "remap199058", "remap199070", "remap199071", "remap199072", "remap199073", "remap199136", "remap199251", "remap199252", "remap199259", "remap199260", "remap199295", "remap199296", "remap199297", "remap199335", "remap199338", "remap199339", "remap199340", "remap199341", "remap199345", "remap199346", "remap199348", "remap199349", "remap199368", "remap199369", "remap199370", "remap199444", "remap199445", "remap199448", "remap199450", "remap199491", "remap199492", "remap199505", "remap199506", "remap199561", "remap199562", "remap199584", "remap199585", "remap199586", "remap199587", "remap199605", "remap199606", "remap199622", "remap199623", "remap199624", "remap199625", "remap199626", "remap199627", "remap199628", "remap199629", "u_sequencer.group_stride*", "unbuffer_inv_1764", "unbuffer_inv_1765", "unbuffer_inv_1784", "unbuffer_inv_2189", "unbuffer_inv_2190", "unbuffer_inv_2259", "unbuffer_inv_2265", "unbuffer_inv_2307", "unbuffer_inv_2315", "unbuffer_inv_2316", "unbuffer_inv_2655", "unbuffer_inv_2977", "unbuffer_inv_2978", "unbuffer_inv_3237", "unbuffer_inv_3347", "unbuffer_inv_3507", "unbuffer_inv_3916", "unbuffer_inv_3917", "unbuffer_inv_3928", "unbuffer_inv_4194", "unbuffer_inv_4227", "unbuffer_inv_4233"]
reason = "the new registers join leaves of the clock tree, and the cells that the patch leaves without loads are removed"

[[mode]]
name = "func"
sdc = ["constraints/ncd.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ncd.sdc"]

[[macro]]
name = "fakeram7_256x256"
model = ["tb/models/fakeram7_256x256.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched after placement"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ring_rst_n", "pcm_rst_n"]
modes = ["func"]
reason = "each reset is asserted asynchronously and released through its own synchronizer"

[power]
mode = "func"
macro_mw.fakeram7_256x256 = 6.0
macro_mw.fakeram_256x128 = 4.0
macro_mw.fakeram_256x64 = 2.0
macro_mw.fakeregfile_64x64 = 1.0

[[allow]]
what = "unread_input"
names = ["s_axis_tdata[56]", "s_axis_tdata[57]", "s_axis_tdata[58]", "s_axis_tdata[59]", "s_axis_tdata[60]", "s_axis_tdata[61]", "s_axis_tdata[62]", "s_axis_tdata[63]"]
reason = "the packet's top byte is ignored by the frame format"

[[crossing]]
scheme = "synchroniser"
from = ["u_pcm_fifo.flush_request", "u_pcm_fifo.read_ack", "u_pcm_fifo.read_closed", "u_pcm_fifo.rgray", "u_pcm_fifo.u_descriptor.wgray", "u_pcm_fifo.wgray", "u_ring_node.flush_request", "u_ring_node.link_ack", "u_ring_node.link_closed", "u_ring_node.u_request_fifo.wgray", "u_ring_node.u_response_fifo.rgray", "u_ring_node.u_response_fifo.wgray"]
reason = "Gray-coded FIFO pointers and the flush and link handshake flags, each through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_ring_node.core_in_reset"]
modes = ["func"]
reason = "the core side's reset state clears the ring side of the link through a reset synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.u_request_fifo.mem", "u_ring_node.u_response_fifo.mem", "u_pcm_fifo.u_descriptor.mem"]
reason = "FIFO words, read only behind the synchronized write pointer of their FIFO"

# scan ports in functional mode: the chains carry nothing there, so the constraints give them 10 ps outside
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.01]
output_ns = [0.0, 0.01]

[[timing.port]]
name = "test_mode"
modes = ["func"]
input_ns = [0.0, 0.01]
