# base layout identity of baobab_rake
format 1
generator checks/base_identity.py record
def baobab_rake.def sha256 bf3938fd96e88e3455ebcc1c7f9b161e9ec558f87063311095a92522fc8d85e9
gds baobab_rake.gds sha256 1aa1660a3bc878cf4341cc16e40ac20f7065e61c0322bc24385a7d8aff01b3fb
layer_properties sg13g2.lyp
klayout 0.30.12
method instances: the COMPONENTS lines as 'name master status x y orientation', sorted by name in code point order, hashed whole with SHA-256 and in groups of consecutive names, each group with digests of its names, of name and master, and of name and place (first 16 hex digits)
method layers: each GDS layer whose number is not one of the routing layers below, hashed with SHA-256 over the top cell's own shapes and the sorted pairs of placed cell digest and transformation. A cell digest is made the same way from its own shapes and its children, bottom up, without flattening
routing_layers 8 10 19 29 30 49 50 66 67 125 126 133 134
design baobab_rake
units 1000
top baobab_rake
dbu 0.001
instances 312934 d8d72dd508de00994fe6025ba223fffdfd2e161346e8a2fbeb432d4512843d15
group_size 1000
group 0 1000 ANTENNA_1 FILLER_101_328 8cef161070b550d4 8454b1574ab99ca1 2669c11062bf63f8
group 1 1000 FILLER_101_3283 FILLER_103_3047 d0e811c10ff05058 47c1afd954053d63 bbc583dd22c07eb1
group 2 1000 FILLER_103_3055 FILLER_105_2888 5842023bb25173b8 a35639522c568f03 53fd20269d6afb16
group 3 1000 FILLER_105_2930 FILLER_107_2590 e43772f077c23bb2 370b3821b178770e 0d99c8e36a423190
group 4 1000 FILLER_107_2604 FILLER_109_2225 076940885e2f25bd 46866944db470a42 cfb988cb2e9da7b0
group 5 1000 FILLER_109_2233 FILLER_110_5536 8b782d56712049db aaba5aaa4f90bec5 d252617bd8112a37
group 6 1000 FILLER_110_5544 FILLER_112_5309 9a835dbd6c00ca3f 185534eeb34e1f57 23cf3eee07610ebd
group 7 1000 FILLER_112_5351 FILLER_114_498 116944b3d96bb48c af87c4a4d5feb494 4ffc93d0fb2c29e6
group 8 1000 FILLER_114_4981 FILLER_116_5182 505ff23ebacf210c be016dfa5c7f5c37 803436c4ab336079
group 9 1000 FILLER_116_520 FILLER_118_946 eb707bead976752e c21bd0c241e60bc1 11b1ecf349cd0152
group 10 1000 FILLER_118_97 FILLER_120_376 c805744ee23909e2 8a9acefaa7443de2 5ee90857e6388fc0
group 11 1000 FILLER_120_3794 FILLER_123_1963 79481674827236eb 2a93397b115e5935 a45343e05dabb71a
group 12 1000 FILLER_123_1965 FILLER_125_607 e796a2c26c9eac86 3623a172d2320c2a c01a4ed97b46b1de
group 13 1000 FILLER_125_615 FILLER_128_3621 a0579fe84321ad16 717a16a0411d27e0 4f4d65909bd262f1
group 14 1000 FILLER_128_3629 FILLER_130_608 6ceaeb3c4ac0b6c6 4848ed503c6b4a24 a69244c8a8973795
group 15 1000 FILLER_130_616 FILLER_133_3814 745c2eeba13a4916 7377806cefff8073 b2ca8fe3029c0dbf
group 16 1000 FILLER_133_3824 FILLER_136_2702 91f21f76b540a762 1008c693b7f26b8b 00a51364016d78f3
group 17 1000 FILLER_136_2710 FILLER_139_1976 7178a72918d668ae 2c0352062ba8acc1 e57107d5ab8d42d3
group 18 1000 FILLER_139_1984 FILLER_141_200 ef12c052d9fc70f5 59663491150f3de3 b032ae74cbf374b8
group 19 1000 FILLER_141_2002 FILLER_144_1064 814a93cef9566e97 83c964f53843c2c5 12f1392ea3bf8b4a
group 20 1000 FILLER_144_1072 FILLER_146_3497 bf18e67a894b1934 2b05214cb445c641 a2c5a3b8a7005953
group 21 1000 FILLER_146_3503 FILLER_149_2435 4cd80cd04fd2138f f8891d422a243ea4 47d16d0fde1c5251
group 22 1000 FILLER_149_2441 FILLER_151_3391 cfe66d66f5432d55 1b0103cf1532485a a3b975663a5d686a
group 23 1000 FILLER_151_3396 FILLER_154_2619 65de50fb9991527c cc3a5924b3abb721 a8ae320cfefbc446
group 24 1000 FILLER_154_2625 FILLER_157_1329 8599c1d28f20ff17 807e6e0c63730adb e7c15829f4886a62
group 25 1000 FILLER_157_1337 FILLER_159_820 b3ea1a9f032030f9 ce3f0edda3922852 d26bd3f3ee8bfcb2
group 26 1000 FILLER_159_828 FILLER_162_1332 872b8346679d01f9 36a2e6b591f1d137 62ed421352b2006e
group 27 1000 FILLER_162_1340 FILLER_164_3798 9e7734ec99cc4450 6ee37fdc2e5546fe 0022c7366e47cacc
group 28 1000 FILLER_164_3806 FILLER_167_2583 1972861e094070d1 815916b23c58e4e1 d9ce943a7d25f69a
group 29 1000 FILLER_167_2591 FILLER_16_1949 f40e6ff1139acb20 6a1576b31d99e9fb ea6fd4ab7ce759d7
group 30 1000 FILLER_16_1957 FILLER_172_1420 0398ab333f046d8e 5d9fd6fb5efb05fd 71c4db7d6fa59fe8
group 31 1000 FILLER_172_1422 FILLER_174_3197 971cb9f1c32e7b38 11b59ab127363586 7f3d63034cabf902
group 32 1000 FILLER_174_32 FILLER_177_1713 e9a4111fdc970907 a7fcde04b5b3b56c 0f192e18d04ed33f
group 33 1000 FILLER_177_1721 FILLER_179_453 9f35e623c54fe6e5 eeefbe0dfa9b25d2 dbf45d933816c185
group 34 1000 FILLER_179_461 FILLER_181_760 94625c30e15e9420 b6b42547b4a4afe4 53c1acc25e88ae93
group 35 1000 FILLER_181_768 FILLER_184_3223 34a341ab34a27607 cc2f903834624b05 f3780ec11f472981
group 36 1000 FILLER_184_3231 FILLER_187_2113 40559c8ebae1fe9e 07a14a8c665c9de0 96a832174df4f602
group 37 1000 FILLER_187_2121 FILLER_18_2210 4fb0eea65ba33c4e 9de0a864e4c5e979 6c0c7ed60055fab9
group 38 1000 FILLER_18_2227 FILLER_192_2275 4516aa130eb87505 a664e200bb841760 f552e8571a3048cd
group 39 1000 FILLER_192_2283 FILLER_195_1058 28802453c8a5b207 845550b4b6c44277 1809746956b3b2b2
group 40 1000 FILLER_195_1066 FILLER_197_3406 ad4ef044be946059 b81fb2eb02c50d1c be59e02a25eacb12
group 41 1000 FILLER_197_3411 FILLER_19_3437 8d4e1a52525fbda2 29b1578926a58cac 268e157be4ca7e6c
group 42 1000 FILLER_19_3445 FILLER_201_840 2ff47994740bccd3 92d2c7a1d6ce6579 a38d68956b7281e5
group 43 1000 FILLER_201_848 FILLER_204_2912 0af4d15fd17748aa ef42413813fc9329 5c14b3d9c274a33b
group 44 1000 FILLER_204_2914 FILLER_207_1327 f730a77850bc9b54 fcd917d776eddc17 313b3f9fb2645927
group 45 1000 FILLER_207_1331 FILLER_209_3818 be41a881f0827cfb 948163f106673549 3a5d8f4c24a3b2b1
group 46 1000 FILLER_209_3822 FILLER_211_3786 68000d5970459a1c 416c55e023059cd1 edfc61073bb79b78
group 47 1000 FILLER_211_384 FILLER_214_2600 e0c13f0cdb2f9779 19a52cfe8ffea76a 19ca6747dd8d03bb
group 48 1000 FILLER_214_2608 FILLER_217_1048 0adc6b8c31bd0521 92453a69b68da675 7c147a3e06f4e3d6
group 49 1000 FILLER_217_1056 FILLER_219_280 f3036fbdb08cc798 0a0e4e3f4740b182 ff0626146f94e029
group 50 1000 FILLER_219_2802 FILLER_221_38 af27608ddebcdc18 be78698780353b8b b7893de0e99903c7
group 51 1000 FILLER_221_381 FILLER_224_1649 ae6a6fb7f53205a9 98a5a74809b68354 47241e15e33ccef0
group 52 1000 FILLER_224_1672 FILLER_226_3301 1d834ee560db177d 53846b0a39c14241 884da93289a81457
group 53 1000 FILLER_226_3305 FILLER_228_368 845dbae9368c1d52 3aa89040138dec60 a9b173b6f2ac2fa4
group 54 1000 FILLER_228_3684 FILLER_230_1765 284232d642a42fdd b1b6af064dc9a610 4578403816356790
group 55 1000 FILLER_230_1773 FILLER_232_1922 b569dcdf3dd153ce 0e52ff7a85ad3b35 cdc9035fdc53b199
group 56 1000 FILLER_232_1930 FILLER_234_1784 4e0e125e25a2fbdb 31783576a47de97c 3a8a44eac183acae
group 57 1000 FILLER_234_1790 FILLER_236_1426 d13610ee0e479803 20c4402005d0f458 b7de2cad1fe80bb6
group 58 1000 FILLER_236_1432 FILLER_238_12 8c05692f2cacdbaf 3c0989d4c6269219 305bc748ce7ca25b
group 59 1000 FILLER_238_1202 FILLER_239_864 260b4646aadb43df 74868603a4208465 7ebc2a8cb4464d95
group 60 1000 FILLER_239_872 FILLER_241_3918 cb122cd4cc3969bf 0f854fff3eea5b65 df10d298cca8ea28
group 61 1000 FILLER_241_392 FILLER_243_3010 966ee78a58ab4ec8 5bce790ff4c8d8cb ae0b0f4cc863b983
group 62 1000 FILLER_243_304 FILLER_245_2349 afc86712f7715117 674ce23208039050 5613feca5084f3b2
group 63 1000 FILLER_245_2357 FILLER_247_2139 1d7091a8f24ec0e8 ed7e0477f71eae18 129c759ceded4b07
group 64 1000 FILLER_247_2143 FILLER_249_1293 1ba4dad6f5629d5f 3880fb3f2053b8f7 eb639698ada3494a
group 65 1000 FILLER_249_1338 FILLER_250_3648 1e96aa93895049f5 322ffecf7aeecc53 b467afc354238890
group 66 1000 FILLER_250_3650 FILLER_252_3088 00982b253cd42d5f 980ee24f7055fdab cc57840963b5a725
group 67 1000 FILLER_252_3092 FILLER_254_2623 3ee7cd38c17b3e25 de60de4d8a0fdec8 014f2ef87b5532a4
group 68 1000 FILLER_254_2629 FILLER_256_300 a8957d167de666a0 6490647c6c5a4e18 26f711a8764159ef
group 69 1000 FILLER_256_3011 FILLER_258_4460 2e5a4712188e08f3 68511c2f72c0ce53 3d4651a64269b78e
group 70 1000 FILLER_258_4468 FILLER_260_4944 62f52cbea077c4a5 60569d3730cbc3f7 0873e9d3c88fd009
group 71 1000 FILLER_260_4953 FILLER_263_3822 b8e9b030d8c3395f 4c292e02bd9ad478 d320f15e05da2326
group 72 1000 FILLER_263_3824 FILLER_266_3523 29e42b7838edc704 1ce3ec47f7714b2f 40b540ca647c2590
group 73 1000 FILLER_266_3525 FILLER_269_3196 7b9eb7b3ebf5f236 552ff5336a36bac8 3a83bff71f875f49
group 74 1000 FILLER_269_3198 FILLER_272_2129 5589b63e3f55d9ec 6fc4ea4cfd3d3b04 2883ec6523dd005f
group 75 1000 FILLER_272_2137 FILLER_275_3601 193835ef7c9bb7bd e4448da0a633f474 e47355f204879bab
group 76 1000 FILLER_275_3643 FILLER_278_5379 5402d049ffa5bdb2 9c0b497fe1bbc37d 4c4443409722caef
group 77 1000 FILLER_278_5387 FILLER_281_4340 6b19b8216e38b42d f239d02db1fdbd3d e7e2631d82109ee3
group 78 1000 FILLER_281_4342 FILLER_285_3481 f8f7fa7b4465aff3 1b7df03d01f58ee8 d84b6fb3ab35929b
group 79 1000 FILLER_285_3493 FILLER_289_3110 8d2295da2fcbf9a0 78188a9a2db15319 dbffed704657ea1d
group 80 1000 FILLER_289_3114 FILLER_292_2449 d1f0a7d15d2c4389 637678b38780b1b8 4ce3cd00586fff77
group 81 1000 FILLER_292_2457 FILLER_295_3812 399e56fc88d09276 2e5d8a0cf59a6974 e40b9390225c875d
group 82 1000 FILLER_295_3823 FILLER_298_5210 1d48a87c66a560b9 791239bc39d4bd49 51533172639b24f8
group 83 1000 FILLER_298_5218 FILLER_300_4346 76ce7befecfd6bf5 24b278ca3154e5d5 e4a7a56896ff0c50
group 84 1000 FILLER_300_4350 FILLER_304_2232 82cd7968fde77408 74b27450bafa08a9 39d3c7bc68eee5ee
group 85 1000 FILLER_304_2236 FILLER_308_1904 ae4f1dfe67044dd0 c0e43a5acd360155 948538aa5c7e250b
group 86 1000 FILLER_308_1911 FILLER_312_2687 10522b3db9a2947f 1c6cd591ba0d9d23 ce7fe83a6f435dd7
group 87 1000 FILLER_312_2697 FILLER_318_2527 79ec88ac1ff5f7c7 a797735722411a73 d1d71de726449ea7
group 88 1000 FILLER_318_2611 FILLER_323_1907 13fe7c8448454ec8 6a7e864e94b67559 761289d588321d91
group 89 1000 FILLER_323_1914 FILLER_328_3677 dea8b7bf8ac5cd9d 0312a7dbc4256656 46e15bd116c0c136
group 90 1000 FILLER_328_3687 FILLER_333_2588 0c6a2e5d1e9cb047 13571b1def350a20 d5cc7bed45699409
group 91 1000 FILLER_333_2596 FILLER_338_3782 9ddce4422468dbbf bd275fd27c905bc1 a256d91ec25e47c5
group 92 1000 FILLER_338_3787 FILLER_343_2271 0581479a344ae4d7 cd9bc19a1927ede5 93e5c116bd5ea92a
group 93 1000 FILLER_343_2273 FILLER_349_2318 888890e008949f24 1f3fecf36b3f158f 015915aa7e136682
group 94 1000 FILLER_349_2367 FILLER_353_3083 91164a0f5d26cb7c d8b1bef563223539 dec5b3b17caf3202
group 95 1000 FILLER_353_3091 FILLER_358_3287 2877f5510305a4ca 11c47ffc98416c80 fb788194195996b9
group 96 1000 FILLER_358_3295 FILLER_362_3152 f1e953cf8ee2f1fe b2a0262bf472d68f 6071d26b1ef7fc0b
group 97 1000 FILLER_362_3160 FILLER_367_3623 232c4f57849a0d5e 9ea990be62b0bbb3 4ff83a9024881ca9
group 98 1000 FILLER_367_3627 FILLER_371_250 4d7724eef1ce6c68 4d242f76c5d5c45a 2699fb4148cd0101
group 99 1000 FILLER_371_2500 FILLER_374_3341 6b3dc99f54e318ee 811c26991e5c297b 3fd3169ff638b79c
group 100 1000 FILLER_374_341 FILLER_377_2812 ac0a24fc9c3e6618 b42dba5947757270 f78791cf7536f351
group 101 1000 FILLER_377_2814 FILLER_37_3145 e175f409637e7556 5cd1ea4f9650a014 686acd227120cb07
group 102 1000 FILLER_37_3149 FILLER_382_3115 86a41e23388be1a1 f08d2e30fa93ab82 650a89e333083ce5
group 103 1000 FILLER_382_3119 FILLER_385_1137 d92365b7879ddcf4 009a2e485203a4c7 f80090dd73b2164b
group 104 1000 FILLER_385_1142 FILLER_386_80 22c6b393094c64ac bb84aa55fad15004 c6c48d9d1f1838c7
group 105 1000 FILLER_386_88 FILLER_388_803 474186d65ca7fcc6 7b7729e147fa107e 7365d542b16851c8
group 106 1000 FILLER_388_822 FILLER_390_2330 35e50f4697a5275b 0a738b446d297a0c 119b8cb530122cf2
group 107 1000 FILLER_390_2334 FILLER_392_1832 7649787b923fbf0d adf9d65f171afa67 31f9fb178e44880b
group 108 1000 FILLER_392_184 FILLER_394_1020 17c9908dccee14b1 c90e72258b44cdfc ab210456b102c1fa
group 109 1000 FILLER_394_1028 FILLER_395_5446 96bd1e9e9cd0b792 77e742d8ba7e7428 ed22479ff48d538d
group 110 1000 FILLER_395_5454 FILLER_397_4388 e9ae777db4a0ddc0 4fae308b5ad5bbdd e9cc1ce492b80418
group 111 1000 FILLER_397_440 FILLER_399_3526 69c4eb1e42c93a49 683e1881db5881b4 771adf989e1f101d
group 112 1000 FILLER_399_3534 FILLER_400_2702 aa3300d899eb8f59 c7e0824019deab5a a4d43cf078a22dbb
group 113 1000 FILLER_400_2710 FILLER_402_1188 fb4fc620abdb23c0 9ad509afff3e03b2 db58b7ddc4d180c5
group 114 1000 FILLER_402_1196 FILLER_403_5615 60433e8c3da0c126 a09d33f4a3cbfa63 5de460cbda331791
group 115 1000 FILLER_403_5617 FILLER_405_4676 4745ad1fe9413e22 75f1973592999daf a9849d6614bb97cc
group 116 1000 FILLER_405_4684 FILLER_407_3975 89a593d65522bf43 876976f3bca72c0b 434bca9ebe097ed3
group 117 1000 FILLER_407_3983 FILLER_409_3050 4b6d6cf65e54433a 50b954214d223c7f ee45a9a02b641198
group 118 1000 FILLER_409_3058 FILLER_410_4448 8186483bbc0dbb21 771d9f4c60656702 75da5b6502bc9ae9
group 119 1000 FILLER_410_4452 FILLER_412_4084 e6d1a33745c1ba05 fd999a38d435488a a4be5f008abb3128
group 120 1000 FILLER_412_4088 FILLER_414_3430 228a21d7e50dbc19 6a2fb0dd7481bfef 7178b889e0d0252f
group 121 1000 FILLER_414_3434 FILLER_416_2587 cdb865197f8eee87 7e491d30bf18595c 3911d44164aae885
group 122 1000 FILLER_416_2632 FILLER_418_1676 60dc9a1384ef7c0e 1a11b3bcddde9dce 07e8e3074d2fbb94
group 123 1000 FILLER_418_168 FILLER_419_920 4f4521c817069bd1 4334bc90c0a159df b51e6ec5bda7c2b3
group 124 1000 FILLER_419_928 FILLER_421_2008 13e3d67ef35ac058 c192c35d438d9c59 78676011337be7a8
group 125 1000 FILLER_421_2051 FILLER_423_120 50988d84ba1a6713 d1157637d70058be 6741c541b3ad9d93
group 126 1000 FILLER_423_1200 FILLER_424_640 ac117234ccec45fe 1d7c75e4b97079e9 842f3df2aa045ce8
group 127 1000 FILLER_424_648 FILLER_426_5267 ecddbc219d82b8c9 b49a16dd7f3a164f a5eeb909f159361b
group 128 1000 FILLER_426_528 FILLER_428_4455 ca07f12167de19a9 2c1b6d6621da1f0b ee3aec508271682b
group 129 1000 FILLER_428_4465 FILLER_42_4653 3e6ee75cf1844689 c2e427428899a8e6 5f64228154d4dffa
group 130 1000 FILLER_42_4659 FILLER_431_400 1867ae6d847bda1f 4bb122e49dc1acd1 72979af2e5040b59
group 131 1000 FILLER_431_4004 FILLER_433_2473 6df712e19b1e2539 55317ee255a2a0c3 040e0ec2c0da8f36
group 132 1000 FILLER_433_248 FILLER_435_120 0cf9dc6317470fec f1ec9f338a5769ba 5440adc2d3544664
group 133 1000 FILLER_435_1200 FILLER_436_528 8599286688beeb77 fe1139ecfce1e1da d61b10492113fed2
group 134 1000 FILLER_436_5283 FILLER_438_3880 8b2433ceaf9e82a1 afd193c2dc584f92 4dd691bc76d4a100
group 135 1000 FILLER_438_3888 FILLER_43_3797 0b958e09d14d61ed d910706f083be5f3 f324714b4232bc39
group 136 1000 FILLER_43_3805 FILLER_441_3143 0326ed61d5a574cf af3dbbde55c7e4db 5e4ccd8bb0631d2b
group 137 1000 FILLER_441_3147 FILLER_443_2163 286a24e5574f3a3f 48cf3f411dcc9567 b5bd9ace79824167
group 138 1000 FILLER_443_2171 FILLER_445_1689 2384a903a2f2bd6f 94847504ac568d51 0347b1d808182e4e
group 139 1000 FILLER_445_1697 FILLER_446_771 475eecc0896aec69 588f1993bc933456 89994f367826d3bd
group 140 1000 FILLER_446_779 FILLER_448_3838 b22ea2b833f87b9a af18a52d71b4b400 3dbe12b0b89af283
group 141 1000 FILLER_448_384 FILLER_44_3695 12536fdb6602b265 4d4b392838592619 1a9163710cad68a7
group 142 1000 FILLER_44_3703 FILLER_451_2502 13bf08bf8c60f979 dcbf5e9b8a699190 ccc4bc89605b6b20
group 143 1000 FILLER_451_2506 FILLER_453_1344 46f1704767f8a9ad 4f04e451372b19f3 2621f20d140716e9
group 144 1000 FILLER_453_1352 FILLER_454_4697 981cf33b2cf1402e 797627bd72e3c075 ebca3f8a01f95531
group 145 1000 FILLER_454_4701 FILLER_456_288 b1f299da4042ecde 0f169cd183165f65 4dc02ee5c7a54ab8
group 146 1000 FILLER_456_2884 FILLER_458_1478 ed40e465b7b0b4a6 a65a7c87002ebcb1 731f63a49294deb2
group 147 1000 FILLER_458_1483 FILLER_459_5254 288a58b4f7486aac daa78e2a83ceec2e 85de6789199425d6
group 148 1000 FILLER_459_5262 FILLER_460_568 c8f6f808d1835d56 3877cded44ec3948 ae2cc53c67a3371e
group 149 1000 FILLER_460_576 FILLER_462_40 18f5376c3d2319b2 4a26e0969a5de6a1 cdf567b095d85874
group 150 1000 FILLER_462_400 FILLER_464_248 5a642e17a009193e 657c485e0f1f9df6 a9334afd5e4d30d2
group 151 1000 FILLER_464_2489 FILLER_465_952 c07b70c81b90796b 85f9c6c11ff7738b dec394409c3149be
group 152 1000 FILLER_465_96 FILLER_467_512 ea02641cf2f86e5a 981775057d26eb55 6422b96edf825b1d
group 153 1000 FILLER_467_5120 FILLER_469_3003 33aa7c2c053460cd 263af06e2e668b65 b2ac1902be448ef0
group 154 1000 FILLER_469_3011 FILLER_470_3882 45ae1a33c370e265 8caa9e03c2c77cbd 4538735c72adb478
group 155 1000 FILLER_470_3902 FILLER_472_2312 00db20c6ceb0b8be 00e69fb9315e40bd 218af9900b2b6b10
group 156 1000 FILLER_472_232 FILLER_474_1190 85e473ca6dcbb464 a2fa3849acd14fce 7d96900494af2ddb
group 157 1000 FILLER_474_1198 FILLER_475_481 040bf9bf7d108a19 3e17d6cf219636ec a9a76cd4d69fb98c
group 158 1000 FILLER_475_4812 FILLER_49_2704 ed666f70a03f24ed ab733a5c4fdd983b d6173e68f8d49758
group 159 1000 FILLER_49_2712 FILLER_51_2568 f7d6b37fdc77b68d 157b047b6980f35f c318b636cd042946
group 160 1000 FILLER_51_2570 FILLER_53_5395 d6d3c90d17c71229 9b6bdb53512e0d5a 205f479e5ff2d85c
group 161 1000 FILLER_53_5403 FILLER_55_695 5013e98b913ecfbb de71e0f6aa1ede6f bba166ed768f000d
group 162 1000 FILLER_55_703 FILLER_57_4869 020671b5a4d188c7 4687a7cd50e80566 af90547c65bade1f
group 163 1000 FILLER_57_4878 FILLER_59_3818 523a2be190f7b601 fd2e3516152ea086 5a29fc6b6985deca
group 164 1000 FILLER_59_3825 FILLER_60_715 1d87ac367534de36 a6804daadbf3c44a 80995acb1287a1eb
group 165 1000 FILLER_60_72 FILLER_62_4802 594044dc431f831a d26ba8d1aea76918 d21f75ac83d01df0
group 166 1000 FILLER_62_4810 FILLER_64_3970 65f213c288d2cc76 5264f8d9dc93e9c9 6547a3abecfd9798
group 167 1000 FILLER_64_3978 FILLER_66_2949 921586ae3073d39e dd21f030213fcf48 8e90e9a7fd480c2b
group 168 1000 FILLER_66_2957 FILLER_68_2277 157dcd380ba9ceaa 4c5e694240ffadea 8a6519d238e0eb58
group 169 1000 FILLER_68_2282 FILLER_6_1875 a06256f162937ea3 eae4a283ae87d37a 2da6218d7397db50
group 170 1000 FILLER_6_1883 FILLER_71_2812 97c3edf510724ac5 9f0c640ec15c2d55 5b751e3c498b1f7c
group 171 1000 FILLER_71_2820 FILLER_73_1847 7952320a86fb58d3 ccb1c281738bca02 e278a2ccc3af249e
group 172 1000 FILLER_73_1852 FILLER_75_1168 197445e1031ac431 47f58220a5abacd4 a92580d4d4947168
group 173 1000 FILLER_75_1176 FILLER_76_56 1bf8b161f0e51451 7cc292334e1e671e 5926b6518e3e79a4
group 174 1000 FILLER_76_560 FILLER_78_4509 7355b144a8907b11 ddd516cdaed2c70e 191fb7b1e6b4fd75
group 175 1000 FILLER_78_4525 FILLER_80_1160 5cbd31597e6b00c8 9f554ec95b3b923d 22b5477a470b5475
group 176 1000 FILLER_80_1168 FILLER_81_544 76a5d4f960c30a9a b9753ac7a5d8a84a b50fa454baea1303
group 177 1000 FILLER_81_5447 FILLER_83_4526 768627593ad92560 7dbaa14f519b100c 79e6834e785ceefe
group 178 1000 FILLER_83_4531 FILLER_85_3514 e23c5bf907a93ef7 4bbded347d812203 1ba5de055f90ce28
group 179 1000 FILLER_85_3518 FILLER_87_2792 db5a260bac02bb38 e994394d8661ac7d d651ebf3295234ad
group 180 1000 FILLER_87_280 FILLER_89_1844 3b0015c2d5eb13a0 6adc8644fea20bfb 7612039b29530ea3
group 181 1000 FILLER_89_1852 FILLER_90_3822 6d86d6727bf935d1 e35aa9646ea7054a 38b43c72d3f100ad
group 182 1000 FILLER_90_3837 FILLER_92_3079 bb8e3eeaf2c1e68a f91f5f5a0628f059 0d2d5f4ca26b6615
group 183 1000 FILLER_92_3087 FILLER_94_3009 3c55ec3539419942 479c9d5ac0faab58 02abd856c58a4067
group 184 1000 FILLER_94_301 FILLER_96_2573 bcf90b5caaac90ad 62c7084722e60500 49abcc3acd96a22e
group 185 1000 FILLER_96_2581 FILLER_98_2261 6a3c8ee6d087fc58 89eaeb36d58a5767 9baeb5ac36d71f94
group 186 1000 FILLER_98_2269 FILLER_9_2940 bd41b2d592a2dd03 2597776d5c2566d2 45f7d1c43819fff6
group 187 1000 FILLER_9_2946 _076600_ f862184ee65cf249 94ed46b995673ff3 79e73b9e1e103be4
group 188 1000 _076601_ _077704_ 050b36357fa22097 c56cea33dc9c43a6 54fbfbb8a0b3ec7d
group 189 1000 _077705_ _079446_ 4eed08f81cdc678e 4fd71e6a41925133 d21246a72ea09339
group 190 1000 _079447_ _080682_ 5ae22aedff26d86d e08b24d10f67796e 7293fb4835e6548b
group 191 1000 _080683_ _081791_ 728dbf5e37cffda6 83b555fb3915dd01 aec5c211931f97b4
group 192 1000 _081793_ _083205_ ad1d6193e526c72a 6f2105f72be33966 33b531a1f00b6eaf
group 193 1000 _083206_ _084360_ 6519fa61e1b05ca9 44911a49637796ca 71b29fd0f48ffdf6
group 194 1000 _084361_ _085491_ a2d34bd88069b1f3 aaf859c6748d7f38 bb2d576ad33b2f68
group 195 1000 _085492_ _086737_ 010a659ad5a1e695 9b86b35abd6ebea4 e4028951e504e040
group 196 1000 _086738_ _087824_ 23631b6d36e537e2 67d85ea171facee3 30dbae7ca23dc899
group 197 1000 _087825_ _088856_ 00199313bd95e20a ca206a310300ac41 2f5b88fdbacd3c20
group 198 1000 _088857_ _089922_ e5c81630b87e700a 5ad099ed2905f8a4 09859f30b4511a57
group 199 1000 _089923_ _091113_ b423d5715d2da445 52e644d1c7277499 064cc4ab551d6ff5
group 200 1000 _091114_ _092113_ 89abc2b0ba111e3f 5372fea307101fcd 2e1b75f7fe5ecf4e
group 201 1000 _092114_ _093216_ 29327b0370bafb23 e0a312d71efd67b5 887247215bde4448
group 202 1000 _093217_ _094235_ 09fdf9b9cf4e0718 aadf444574aa0c9f 49005d3010c16184
group 203 1000 _094236_ _095279_ b18278a50c546eeb ad268fe88f5062dc 86c35f5bf357590a
group 204 1000 _095280_ _096391_ 1820454d0b8d7329 30a8107993bbb3f0 1c08dbd36b7f167a
group 205 1000 _096402_ _097617_ b87fc550b8321f25 46b8194fef1a8863 53ee76018e2740e4
group 206 1000 _097618_ _098662_ 3433489ee8853c71 fed42fbf3c554f00 42052f8a841432ce
group 207 1000 _098663_ _099756_ 9e9e8453603b2b37 89d60fa100ce4297 25b1321aa37f2660
group 208 1000 _099757_ _100848_ b1278b81cf7160ab 286f0ce81395a3f1 da564cd7ee9b8681
group 209 1000 _100849_ _102000_ 0cc32eaa7864a09b 66f41bb5c9772e5f b3683f849f48d285
group 210 1000 _102001_ _103034_ d4da6344a7732ed0 d308c335ed361b00 da7e12f83f22ee2d
group 211 1000 _103035_ _104271_ 2bf3fe585277b374 8e9d4ea08d872281 e575f43e7c37408a
group 212 1000 _104272_ _105288_ 2a667fd417a42cb3 e0e9bda694ebe38b 48925fb57f5c4b85
group 213 1000 _105289_ _106342_ 173dd0d7e5c91c44 b9c0a72040b1be4f 8cd26875356d727d
group 214 1000 _106343_ _107359_ 7ff6bd468bb25954 a0a9a1d4b711ad34 b2ebe576fa777023
group 215 1000 _107360_ _108525_ 4faac65bb3d20219 23c0489aaa8ff40f 3b2be9f34055de31
group 216 1000 _108526_ _109529_ e9052ed71320bfa4 aa7efb5cca26fa50 191220ac7d72b028
group 217 1000 _109530_ _110546_ aea6671dbe8e2492 dd6d93319bb7ae17 1cce632ff57cbb33
group 218 1000 _110547_ _111570_ 0a04ff11d2b0f06d e65c4a8cadb0ae8f a9796815bbea9fc0
group 219 1000 _111571_ _112570_ ab3182e026881907 5fc833dfaf93e37d a9fa7c453e3c3f55
group 220 1000 _112571_ _113574_ 1f62d54fea3e4c6c fb1ab6179e96f7bc b2e972857569ff51
group 221 1000 _113575_ _114575_ 15ce3ef6b7af842f f2287a28238af3b7 e1f561689592f49a
group 222 1000 _114576_ _115608_ 687ff390e6c07225 b366bf3e8d89ad81 4239e21d87980535
group 223 1000 _115609_ _116622_ 0311f8e22bce43c3 5a983c1617e4fd93 1a25be9b51054426
group 224 1000 _116623_ _117634_ dbf2758509a58ec3 ab1c94b600d1d54d 8be48e60643856d2
group 225 1000 _117635_ _118635_ 4f19ad153c93c9d9 0af6f3edb3c4befa f7d6778492a735d6
group 226 1000 _118636_ _119760_ f428ad78432e2ef7 e69f1bc2a5be98e7 1c62f242183e2990
group 227 1000 _119761_ _120767_ c95c0ed14a3c86af 6cab48c35946117c e59deab8cb09fd42
group 228 1000 _120768_ _121775_ 7ae32dcbc77ab888 f009c8fa1e1d839b ea6a69cbe1d0e300
group 229 1000 _121776_ _122841_ d9e0576963350488 4fde851ba7ce110e 3cf4aba30502c39c
group 230 1000 _122842_ _123844_ 06055cc804ed0d3b 8fb5bf16c08e477a 513dd587cc4324b1
group 231 1000 _123845_ _124905_ f27bbda5b1b7184c 8ebd1c4db9cd5adf 57b93fcf979c3bf3
group 232 1000 _124906_ _125914_ 64c7aa676062926b e5a4b5f719ec93d6 af83cdce72092919
group 233 1000 _125915_ _126914_ d5894ceecc07c287 09a0bdce5c1359c4 db952138f2ea1c9e
group 234 1000 _126915_ _127920_ c0f697b183eb20c1 c4c11feceab9ea61 584a1346dbd82147
group 235 1000 _127921_ _128958_ d8081a97d73e8200 e521315cdf526f0a f712c85abf6853ae
group 236 1000 _128959_ _129961_ 0f2819df7a504bf7 f90b14b0516347f6 6bb7aa1ee6c8daf2
group 237 1000 _129962_ _130967_ fe0d7e8838c2e612 61bdca63887e9c66 46df831e299bc995
group 238 1000 _130968_ _132023_ a0a168384a832560 3c38b769b07c2d9d 097d0d973103a753
group 239 1000 _132024_ _133023_ 3965f220e38363bf a669aa4b8635087d 14a0d65a405bc6c4
group 240 1000 _133024_ _134024_ 762ecd3d636cf4cd fcf4454ed4076f57 e92f8026339898c6
group 241 1000 _134025_ _135067_ 42eb6bf7c20d4a5f 377ab108f8190059 f23dd3173dc102ed
group 242 1000 _135068_ _136070_ 8555cf401d8e5ef6 57715a25e0898f35 f1ac6ba7b22048d9
group 243 1000 _136071_ _137101_ c043deb93533019e 6dd66d0cf14dcf5d dd8d80fc02634ce2
group 244 1000 _137102_ _138135_ e2c7791ca7e9199f 25413db7e9991f57 ac79839a41fd5d45
group 245 1000 _138136_ _139149_ edc7f66e5e7b3d06 b59b98e750a3dc11 2e0a48987981a3c1
group 246 1000 _139150_ _140175_ 1d8cd5bfe4649b3b 315646f4bd911684 4af06a67a121d9eb
group 247 1000 _140176_ _141213_ 544371d981991b6e 43aa426ed8a813cd f198333402d6e431
group 248 1000 _141214_ _142224_ 12938e5ea09b2169 bff725f0ade328fb e1b60e1ab3589b1d
group 249 1000 _142225_ _143231_ fe586b2764277d94 21c91103f2e5e8f2 ead6506d566afd47
group 250 1000 _143232_ _144237_ e9f0c1d79e5ff1b2 cfdbc5c592eddc66 e8a8d09fa04b2e28
group 251 1000 _144238_ clkbuf_leaf_146__001061_ fac18d3a88a0ff86 41a102c715f3d05d a5e0c00043da11a0
group 252 1000 clkbuf_leaf_146__001062_ clkbuf_leaf_41__001061_ c5279c90c717db07 65d97271c01a96e0 fe36166e2597de34
group 253 1000 clkbuf_leaf_41__001062_ constant_tie_1465 57858dbee0a22680 d684322a368a927a 99267fa90f490361
group 254 1000 constant_tie_1466 constant_tie_2365 bddb9c1cf89ba0f7 aa781f714af277b6 4f96caf69fbaaa3e
group 255 1000 constant_tie_2366 constant_tie_3265 554ee603319e4cf3 c5074f265365cb41 c319ac6c2313ea4f
group 256 1000 constant_tie_3266 constant_tie_4165 39b102964d940534 3e952cbaae8d3643 f1d11252afaebcd9
group 257 1000 constant_tie_4166 constant_tie_510 866bb787e5b18d73 7bfbc4934822d706 05e367ed33c01741
group 258 1000 constant_tie_511 fanout31523 39395601781796ad caf68a9718e064b0 28c53b063428b249
group 259 1000 fanout31524 fanout38650 00748a51ad251acc e48c1a2edf810aca 0abefd33557590e0
group 260 1000 fanout38651 gen_lane\[0\].u_lane._4604_ 305de398f647fc62 c8357865287014e9 c71f109af234dc0a
group 261 1000 gen_lane\[0\].u_lane._4605_ gen_lane\[0\].u_lane._5646_ 55d82c2bfbfe3d47 e2b44b4c045f46a2 5cafd0e0e3bf6a4b
group 262 1000 gen_lane\[0\].u_lane._5647_ gen_lane\[0\].u_lane._6656_ 9bc4e0ce5b6a5b59 187f63f2d2721d89 bb4bb338e29239ad
group 263 1000 gen_lane\[0\].u_lane._6657_ gen_lane\[0\].u_lane.load_slew31866 5f4b209b668b6f99 686bb398dc619584 cc46b5e8eb56b99a
group 264 1000 gen_lane\[0\].u_lane.load_slew31884 gen_lane\[1\].u_lane._4067_ cbe493af15a55786 d8225cf10b17a6d2 e3c1d424440821db
group 265 1000 gen_lane\[1\].u_lane._4068_ gen_lane\[1\].u_lane._5162_ de267f3da382d154 0716763d04001118 50474ea7e0ebca56
group 266 1000 gen_lane\[1\].u_lane._5163_ gen_lane\[1\].u_lane._6218_ a26d539731c45af1 26f50e03dac67c53 6313d8cca7e2e6c2
group 267 1000 gen_lane\[1\].u_lane._6219_ gen_lane\[1\].u_lane._7227_ ffcafee7c7a727d8 b60cc511c9b4daaf 3b078603fba0fc26
group 268 1000 gen_lane\[1\].u_lane._7228_ gen_lane\[1\].u_lane.rebuffer35108 0eb3390fe39ba996 47032d35f43642ae 4b56ce545b526322
group 269 1000 gen_lane\[1\].u_lane.rebuffer35109 gen_lane\[2\].u_lane._4713_ 3e9ff3973014bf5e c16995725c1bacea d018734bcdb905d9
group 270 1000 gen_lane\[2\].u_lane._4714_ gen_lane\[2\].u_lane._5781_ 3d33a72a57957626 9ca199b514f401b4 6932ff3df2ebf330
group 271 1000 gen_lane\[2\].u_lane._5782_ gen_lane\[2\].u_lane._6810_ a186ad6e3cba9117 d85f2d9ee144af4e 68e171b10995a45b
group 272 1000 gen_lane\[2\].u_lane._6811_ gen_lane\[2\].u_lane.load_slew40177 6819da8aa824bab5 f196525afb537ec1 aacc4b270dd20422
group 273 1000 gen_lane\[2\].u_lane.load_slew40178 hold37635 47e88d6a640af0ff b36e6545d054bc34 ca05d0d6602919eb
group 274 1000 hold37636 hold39144 1d830a1676f1129b 9756c9f2b8c128be 919bbcf6aba73696
group 275 1000 hold39145 hold41311 7729fff61b2454ee 5043d175228b87a0 518319c3919d55db
group 276 1000 hold41312 hold42328 0d9a1c8a447ee4ab 0fa71736bf4eb693 a8a00083f37e89a5
group 277 1000 hold42329 hold43350 1cb968c1e2a9ce1b c6b60085a67812dc d4115449866a18f3
group 278 1000 hold43351 load_slew38512 5db8f5b41691d981 8b55ddab250af925 598e3531d5a01412
group 279 1000 load_slew38513 load_slew40575 2935ae75f3042cca c2dd42b97f214f1c b36e16b2f369bbc1
group 280 1000 load_slew40576 rebuffer11351 1857f7a8767fc538 e9b4402d7d64a284 bb275bedb71a6be6
group 281 1000 rebuffer11352 rebuffer12950 403290d38a4e89d2 7195f975e83eea03 952ce5b20503fe37
group 282 1000 rebuffer12951 rebuffer15071 945677747e1a9581 212f0875dd0c4d56 de7a830bcd0c1fe5
group 283 1000 rebuffer15072 rebuffer16714 8f89ec7e58313528 9dca90926d80347b 97f805b8c051ecc3
group 284 1000 rebuffer16716 rebuffer18210 658feb56e6e6cc1b f9d8fe1fd531484f bd0016b424a38cd7
group 285 1000 rebuffer18211 rebuffer20308 9bbfc40897b54a5a 648be46005c08d88 cbaae3bdf933a21f
group 286 1000 rebuffer20309 rebuffer22102 b5697771e1096012 13c29dc5d9a4bc80 db64dc07b7599b56
group 287 1000 rebuffer22103 rebuffer24700 a980fd3e8ccd548a 186ea7b74daf3529 a1cd99ae867b9bb7
group 288 1000 rebuffer24701 rebuffer26131 630c533fb8c51603 2a55a5058af7745f ec028cf897f8d72b
group 289 1000 rebuffer26132 rebuffer27637 7d3e00344f62f725 9a80228d3da8e991 140db6942a7ccb69
group 290 1000 rebuffer27638 rebuffer34128 dd70e46364e861d2 e50d480fe0e5dc71 4a001012303d68eb
group 291 1000 rebuffer34129 rebuffer35311 a1c5a387a5b7ddef 43eea6aa42d70bb0 ee8b884883b0dee4
group 292 1000 rebuffer35312 rebuffer36512 1a1f9204dcd77fab 65efdf4a276af986 05f03e5bee0c55a7
group 293 1000 rebuffer36513 rebuffer4807 cc5aefddb058bc6b 0280b9c3a34bd34f b54969d624ece858
group 294 1000 rebuffer4808 rebuffer6166 fb0ffc22098e8e2e a590cf182f34fb61 0973837e099250b7
group 295 1000 rebuffer6167 rebuffer7695 6190081d12d7c3ad 366d61d8d6cd7370 6153701b1d712e0d
group 296 1000 rebuffer7696 rebuffer9041 963206bf0245f233 f0ff386b153fb616 202a764e7906d473
group 297 1000 rebuffer9043 scan_en_tree_0_224 6a0569b30bc7e986 7d69cd2b9bcf2011 8aefead17af8f659
group 298 1000 scan_en_tree_0_225 spare_020_xor2_1_0 561b0acaf3366e7f 041318f17f1c0377 cb28ec74cc33c64e
group 299 1000 spare_021_a21oi_1_0 spare_097_tie_2 1f17cd4d4da521f5 346e1578664e977c 662f9726f9cb8e01
group 300 1000 spare_097_xor2_1_0 spare_174_tie_1 42cc041fedc50cf4 0895995614f6692d aa29bde86f9d566e
group 301 1000 spare_174_tie_2 u_accumulator.operand_cch\[39\]$_DFFE_PP_ 6ab7ca6960873fbd 1f1e804902baed07 91772983c503bf87
group 302 1000 u_accumulator.operand_cch\[3\]$_DFFE_PP_ u_combiner.u_delay.stage_data\[17\]\[9\]$_DFFE_PP_ 927a629d5cfb69dc 1fbd3f8a66a63fd2 3a62acbcd6b9fc59
group 303 1000 u_combiner.u_delay.stage_data\[18\]\[0\]$_DFFE_PP_ u_combiner.u_delay.stage_tag\[40\]\[5\]$_DFFE_PP0P_ aabc8251659068ff e692e836a1f3b31f 8a7eaa5146d8a60f
group 304 1000 u_combiner.u_delay.stage_tag\[40\]\[6\]$_DFFE_PP0P_ u_combiner.u_w_reader.word1\[16\]$_DFFE_PP_ 1fc16f747c7a8b85 dd439ae0b3c19d61 9b3ce3ccaf1b889c
group 305 1000 u_combiner.u_w_reader.word1\[17\]$_DFFE_PP_ u_covariance.factor\[0\]\[1\]$_DFF_P_ f55e0d0126481dcc 0a210e41244c616c c369b6a990794523
group 306 1000 u_covariance.factor\[0\]\[2\]$_DFF_P_ u_covariance.queue_finger\[3\]\[3\]$_DFFE_PP_ 6e00e4309fa8ed1d 8b900c7d054594f6 140277af2abf13e7
group 307 1000 u_covariance.queue_finger\[3\]\[4\]$_DFFE_PP_ u_covariance.y_out\[104\]$_DFFE_PP_ 8e664d866a772cf8 8cb9b3b73d640e95 a3b02f4046a02832
group 308 1000 u_covariance.y_out\[105\]$_DFFE_PP_ u_power_iter.copy_r\[2\]\[129\]$_DFFE_PP_ a58aa5d2d24c2130 68840ff9b7f59a6f d48bd7b4d25e1525
group 309 1000 u_power_iter.copy_r\[2\]\[12\]$_DFFE_PP_ u_power_iter.copy_y\[0\]\[68\]$_DFFE_PP_ 36dd4c4f1bd2c6d0 8b8488a9c766e4cb bd4f9761ddd14eef
group 310 1000 u_power_iter.copy_y\[0\]\[69\]$_DFFE_PP_ u_power_iter.track_w1\[6\]$_DFFE_PP_ 3ca18ec6a21aab2d f99ed9a20778abd1 24bb1a6697f8db6f
group 311 1000 u_power_iter.track_w1\[7\]$_DFFE_PP_ u_power_iter.w_delay\[3\]\[6\]$_DFF_P_ ea3d33d3de138f05 3e70a1ce7544814d fa123d83ea1ee8e4
group 312 934 u_power_iter.w_delay\[3\]\[7\]$_DFF_P_ u_wgt_u_macro_clock_delay_032455 a44d1410b1ed0a69 c82b2e96c8f73801 5834e71ed6ca09cc
master RM_IHPSG13_1P_256x64_c2_bm_bist 4
master RM_IHPSG13_1P_512x64_c2_bm_bist 4
master sg13g2_a21o_1 1490
master sg13g2_a21o_2 118
master sg13g2_a21oi_1 4856
master sg13g2_a21oi_2 215
master sg13g2_a221oi_1 1531
master sg13g2_a22oi_1 12973
master sg13g2_and2_1 1056
master sg13g2_and2_2 107
master sg13g2_and3_1 94
master sg13g2_and3_2 52
master sg13g2_and4_1 73
master sg13g2_and4_2 12
master sg13g2_antennanp 3
master sg13g2_buf_1 12206
master sg13g2_buf_16 155
master sg13g2_buf_2 5609
master sg13g2_buf_4 1140
master sg13g2_buf_8 653
master sg13g2_dlygate4sd1_1 142
master sg13g2_dlygate4sd2_1 316
master sg13g2_dlygate4sd3_1 752
master sg13g2_fill_1 30096
master sg13g2_fill_2 27367
master sg13g2_fill_4 23592
master sg13g2_fill_8 106039
master sg13g2_inv_1 12357
master sg13g2_inv_16 91
master sg13g2_inv_2 3940
master sg13g2_inv_4 1812
master sg13g2_inv_8 409
master sg13g2_mux2_1 202
master sg13g2_mux2_2 7
master sg13g2_nand2_1 10035
master sg13g2_nand2_2 413
master sg13g2_nand2b_1 2753
master sg13g2_nand2b_2 99
master sg13g2_nand3_1 1029
master sg13g2_nand3b_1 82
master sg13g2_nand4_1 434
master sg13g2_nor2_1 5608
master sg13g2_nor2_2 259
master sg13g2_nor2b_1 1616
master sg13g2_nor2b_2 95
master sg13g2_nor3_1 435
master sg13g2_nor3_2 14
master sg13g2_nor4_1 106
master sg13g2_nor4_2 6
master sg13g2_o21ai_1 11795
master sg13g2_or2_1 1296
master sg13g2_or2_2 97
master sg13g2_or3_1 88
master sg13g2_or3_2 38
master sg13g2_or4_1 48
master sg13g2_or4_2 23
master sg13g2_sdfrbp_1 11099
master sg13g2_sdfrbp_2 1418
master sg13g2_slgcp_1 7
master sg13g2_tiehi 5517
master sg13g2_tielo 1699
master sg13g2_xnor2_1 4138
master sg13g2_xor2_1 3214
layer Activ.drawing 1/0 312934 274571988fbde0f0d3c528ce2e45344aa4b58126984e64da7ca33f40758f2f9a
layer GatPoly.drawing 5/0 312931 4ca6fb7503dca323005d7eb4dd919ce8fc2b040e4831421111a60791e4c71d42
layer Cont.drawing 6/0 312934 a4d0ae2bb102d9d48bdf5846e07b5c336888f166224b6f15c8d836fc291fdf33
layer pSD.drawing 14/0 312934 fd34141d0dcad23a9bccfd99a60f5f4a9b43902fde8025c4609b311f2962fc46
layer DigiBnd.drawing 16/0 8 dd479ae43c10893884ce9cbbd3f6d10300811ce477ca7241256cca85da1ed158
layer SRAM.drawing 25/0 8 401b188bbea052513bdd55f28c17eefd368a56242bc9a98b7fe62422c6c34469
layer NWell.drawing 31/0 312934 e20a327bf7b463c1e239855d56910a2647c1d0bf557a7b1b9448f24b2b62196b
layer TEXT.drawing 63/0 11 73f7545b71fc630fdf202bd58c2d21ec6ae060dc64f14a29c3b5a095dc63cf6f
layer Recog.diode 99/31 3 4d95b2b49f2697ed8eccf795d05999796a00509add2d224ecfb74811f664fdad
layer prBoundary.boundary 189/4 312934 0d4cfbb18667a86ba88d43d8bcc1519165eda2286535e858a35a033bdd499feb
cell RM_IHPSG13_1P_256x64_c2_bm_bist 45dbfcdbb42a7661
cell RM_IHPSG13_1P_512x64_c2_bm_bist 5b35672815d0933a
cell sg13g2_a21o_1 ee2c7047711ee627
cell sg13g2_a21o_2 88252b8533651e8a
cell sg13g2_a21oi_1 79c71632a141d7fa
cell sg13g2_a21oi_2 848317fd7e740921
cell sg13g2_a221oi_1 0c24912638ecc0d7
cell sg13g2_a22oi_1 4fda22174d19dd28
cell sg13g2_and2_1 7988a3895dc2f85c
cell sg13g2_and2_2 53d532f02e959e54
cell sg13g2_and3_1 b5d60285a183b471
cell sg13g2_and3_2 0d6a154bca2e2079
cell sg13g2_and4_1 ca575cf68ed2ae65
cell sg13g2_and4_2 412964edecce2132
cell sg13g2_antennanp 0be985924a94a844
cell sg13g2_buf_1 167dc8c4e3f78c82
cell sg13g2_buf_16 e2e0077194dac533
cell sg13g2_buf_2 02a64178ae0112e9
cell sg13g2_buf_4 936c2432c16016a8
cell sg13g2_buf_8 ac8ae6ffdef173df
cell sg13g2_dlygate4sd1_1 8aa2cbbc6aa99fb7
cell sg13g2_dlygate4sd2_1 ada51677a9792553
cell sg13g2_dlygate4sd3_1 5219e750bcd5d7be
cell sg13g2_fill_1 e7497607b18c793e
cell sg13g2_fill_2 fd8d5d3e66274569
cell sg13g2_fill_4 05ad9eb54ce4882a
cell sg13g2_fill_8 9e6326d84ab0bdbd
cell sg13g2_inv_1 42874a1f43e4de39
cell sg13g2_inv_16 9de4defd6e5a9095
cell sg13g2_inv_2 799b5271ff4dc1aa
cell sg13g2_inv_4 597f5970f21510c9
cell sg13g2_inv_8 03ea6cdc0d26b751
cell sg13g2_mux2_1 936184b80b72299d
cell sg13g2_mux2_2 40fadbadc9b3a300
cell sg13g2_nand2_1 cb5bcb2a42ba3c37
cell sg13g2_nand2_2 403b8794ea3f366b
cell sg13g2_nand2b_1 f798b2b652015584
cell sg13g2_nand2b_2 a3a78c94114731ba
cell sg13g2_nand3_1 f72ab35da7c80b97
cell sg13g2_nand3b_1 a2083e1996c85dbe
cell sg13g2_nand4_1 cb742c4f8a059e42
cell sg13g2_nor2_1 6d101536714f026b
cell sg13g2_nor2_2 fd58207594675841
cell sg13g2_nor2b_1 3581cd1cbafcd867
cell sg13g2_nor2b_2 6631a5d5e62e93bb
cell sg13g2_nor3_1 190728058c20efa0
cell sg13g2_nor3_2 62ce19cbdcccc27f
cell sg13g2_nor4_1 a4b97b3fb2db0759
cell sg13g2_nor4_2 2aa14cb7757fcc5c
cell sg13g2_o21ai_1 93dcec99c88a849c
cell sg13g2_or2_1 defe735e4d0e98f8
cell sg13g2_or2_2 ec8f78291cd013cf
cell sg13g2_or3_1 d4278effaffe315c
cell sg13g2_or3_2 58b063158158eefe
cell sg13g2_or4_1 f2f9deb3afa91376
cell sg13g2_or4_2 178c3dc95dc08640
cell sg13g2_sdfrbp_1 7274e9ce812b9ff6
cell sg13g2_sdfrbp_2 dc73f7eb7f4dc265
cell sg13g2_slgcp_1 ccb0ac529436585d
cell sg13g2_tiehi 625713ccdbf9669d
cell sg13g2_tielo 56c4569c87ff57ef
cell sg13g2_xnor2_1 28fd6bf6e7aececb
cell sg13g2_xor2_1 aa8b25722e9ffc34
