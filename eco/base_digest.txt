# Release 1.3 routed top: database and GDS of release run R38 (commit 33319ff, release 1.3 = e3a408f)
# Written by scripts/eco/base_digest.py (make base-digest). Covers instances (master, place,
# orientation), pins and every non-metal GDS layer; not the metal and via layers.
instances 140259
master RM_IHPSG13_1P_512x64_c2_bm_bist 2
master lzmf_engine 4
master sg13g2_a21o_1 42
master sg13g2_a21oi_1 498
master sg13g2_a21oi_2 6
master sg13g2_a221oi_1 150
master sg13g2_a22oi_1 296
master sg13g2_and2_1 20
master sg13g2_and3_1 8
master sg13g2_and4_1 10
master sg13g2_antennanp 501
master sg13g2_buf_1 1894
master sg13g2_buf_16 1046
master sg13g2_buf_2 249
master sg13g2_buf_4 100
master sg13g2_buf_8 31
master sg13g2_dfrbpq_1 64
master sg13g2_dllrq_1 29
master sg13g2_dlygate4sd3_1 403
master sg13g2_fill_1 4484
master sg13g2_fill_2 120940
master sg13g2_inv_1 686
master sg13g2_inv_2 12
master sg13g2_inv_4 10
master sg13g2_inv_8 1
master sg13g2_mux2_1 109
master sg13g2_nand2_1 870
master sg13g2_nand2_2 74
master sg13g2_nand2b_1 452
master sg13g2_nand2b_2 1
master sg13g2_nand3_1 473
master sg13g2_nand3b_1 16
master sg13g2_nand4_1 58
master sg13g2_nor2_1 414
master sg13g2_nor2_2 37
master sg13g2_nor2b_1 77
master sg13g2_nor2b_2 43
master sg13g2_nor3_1 201
master sg13g2_nor3_2 29
master sg13g2_nor4_1 33
master sg13g2_nor4_2 1
master sg13g2_o21ai_1 511
master sg13g2_or2_1 3
master sg13g2_or3_1 1
master sg13g2_sdfrbpq_1 2928
master sg13g2_sdfrbpq_2 19
master sg13g2_slgcp_1 63
master sg13g2_tiehi 2069
master sg13g2_tielo 10
master sg13g2_xnor2_1 165
master sg13g2_xor2_1 116
bucket 00 522 2dd840b83fa6822363870cd2ef8efd75d8a987c56b53e377995ef9d682a01b3a
bucket 01 531 e43a89dd4725b9fc1436f943a2fe63243781a3f8e8b180273aefd67a5d6fa6a5
bucket 02 523 7e9bee75a211c70c2f44774252c82398beb779b4db2503129315c17277cdce14
bucket 03 526 ea79c3a27942f502a8cc5231a167e7009f7c517556c8fb893bd3f9a5f01083f2
bucket 04 541 f17b94ae191a8e9e37cbe4610971af3d97c604cb28fe7e2cc7241be8604c9c50
bucket 05 548 bf0b63bad908819a832a87bc9952e21bdb80fe3020ac3fac146c5c09dde0b53c
bucket 06 573 9808eeb73f9bb6fce417741164c2e255bd8b4e5b72fb99f522e3853c7bb81b2c
bucket 07 501 0ef568828cff5b5c268630c9231a56eebbec46bda237bce0d013935f688817f9
bucket 08 584 8a016e21c46cc2423f3547c6b3f83f9b9cf6917e27b1796e42fc5ee3091b67f5
bucket 09 543 3f12a6750e1cb267cb6dd5eae3ef284c6c7ad3a4b7d4516ee08f078aacc5dd70
bucket 0a 545 9d487cefdfb55f46d34647cb39f9d045e9a6586688ef494751d61135ac095ad3
bucket 0b 539 b56632cc2568a91b6d091fca2db552e7d16cd701a135e6f0804ea0ee09dcdfa1
bucket 0c 515 89f250436699f68c2312b67cdec51ace20610b4cfa00719a6aa4813cec5ba4d0
bucket 0d 526 f67020e339efcf7b1f9c9322294f6aacb8f924d35690ee14f92277bb095a4dc4
bucket 0e 561 a94ce1686a938e1557a332d962a5fd2bab669713926c7ae59039ed6f419d63a2
bucket 0f 555 13b8c92fc4216d4e976d03e5806903675fbbc1ab467748a8ccdcd2ec136fd3d9
bucket 10 560 284e82ec5481f43f879029ea240ddf91f4ebce236bc5abf613608eff9447954f
bucket 11 518 b9f12a7657cbf62f72634cd8144a11f97bd112bf135b22e7e66450e6bb2305f1
bucket 12 544 f5ddb753842e513bb5ebe4144b0eb7aecb4d10f745c4e58b06857c1dda108516
bucket 13 561 b427cccd66363206a641330fbb56f0eb0077452b0977589916a81e815b2ee4d8
bucket 14 541 5631b23ef3c74bb4c9d0ee3a0286fb7c6467efb1c2790db1b6ef9abbe01cbf4e
bucket 15 519 35d8ca4c3459726874f687b07b29e888732dc653cf7949938269a2f41642f082
bucket 16 510 36ece80a9512dcb99c05658f034ae10e53d7c2c739bd2b06a8147870a601dfba
bucket 17 570 f505a668727272cdafd4d091a9f5c7fa213363c7d7d30df7d84b4fc8fa12da8b
bucket 18 575 4a97ec1d6d25632cb211ffe94b81f14a47d7a096577992f6cb3a99ea095fdf1c
bucket 19 551 7317acad879426e7edd9e7aacb8bde225e125e9534e12e452007d1b46e37200f
bucket 1a 564 de0b56577da1ba1d5d28a1a1c8256488b1f6ae0818fe9889d0c6a3b1ef094de5
bucket 1b 512 c64864a13de718713171e489bc626a248ac65a8dba44d6bb8fffa6c75b40ae64
bucket 1c 546 9cb429643721212b7e6c6405511c86bd85b1a9b6174b41230595eec346c95d4b
bucket 1d 544 b0856abbc5b325107653a85184bffeacbd5364f801b6eb9a818b9de5ed8130ed
bucket 1e 522 bf78fbf55fe4ed31be8525f3c2acb36fc69c658281325fce0e786ac7e882be63
bucket 1f 576 c503ec9c766ff138d7bf3b8b0e3ecfc13f60e1e702be1a488a30ac9f0ca54465
bucket 20 541 d67b579a680c6698117b890e3a8ae1c4042c4708e3fe89c4af4c514aa0b68d34
bucket 21 563 6d3d90d9693179d3c4586e4b389f423440507fbd5399cb8eb20aa7bd162fb207
bucket 22 552 e44c62c5e54353e06570515fe6b3b706caab7f8e1672bec3d5c289ad916d1375
bucket 23 529 b7b0746c8b163a9c5a6463f4feda77bde424bce24a07dd812d579c791ffa9cce
bucket 24 546 41912b5439f3aa2b19872ee485a966133c708c313a32f3a27224fb2593beb3b1
bucket 25 549 02ea7ff3877804fa7927bd345297cc8030a93fcb066f7f6d73cbc3e19b9030bc
bucket 26 529 14c175f13cc56c940b4079a57d0c0934be46c80d683a10dc318ab04f6811ce06
bucket 27 518 aa998fce3b9963ab1db2f8ed60c54ee170621bee6ab9d3769f486afb5abf9545
bucket 28 553 1ff123d1be36d5b7fe2fd21685d789d26ed6def22dd1b2cdbc8badd433b4c313
bucket 29 508 e11329ed0f7a3f519f4c4efcd10e0a8d0965d3a51cc8ba34b51b9ec76d080029
bucket 2a 568 51319e147fd0796cd3128d0130199ee03cfe9a312135bd7cf1a98694d7d0e8ad
bucket 2b 536 3da89e5bb40013a5662928ea328018b687d6c4dfb578d41e85f70a3e631d9d9b
bucket 2c 513 2cfc02219e007cdd0028267189f0571bcec45ffb00200533095db73707ed940a
bucket 2d 534 ada56cbde6af5d2bdcfaa3378ed1f8baa372e7aa29317ecda2ddf5067653a18f
bucket 2e 565 4301f7f7fb60c33a58399082987ee9ab72d0f7296e4552778b8120aa8ebd707b
bucket 2f 546 f1102e4f9417f779060b514c882989d979a56418ee80239d679301a6bdb009fa
bucket 30 581 a7dd88af0499091fd237d088fb551c0def595a055312dae29e2786c3394369bf
bucket 31 523 7850e089633d56955e2a247dff2c3898fa5f55fe9b50b45e20b383761da3ecb8
bucket 32 512 0b96dd68bb9f49eacf48fae63a5a97326ec14a06aea4fe9ebd9fa962b62a9160
bucket 33 563 31fa501ae1594030141561661b21e6ba79502c0f9bbc77cd434fd6aeb6d36c1e
bucket 34 546 d072a941a0ee5b93166e4604cabed4ec748ec4c8a06d06294ce1f4e873731581
bucket 35 589 6fac8993350a05b0d73ec1076f3da96ef26683485745edca676022128f719a9a
bucket 36 544 4583090bf8c89779e501babe6e7a11409a85c154aca78598f39fad054f616833
bucket 37 531 0eb0e24d55adba999ae98e6a81a9dd6bca48fad3bf817f1bcf38b64a13fbee12
bucket 38 585 909acdaa1f88e8d88cce685d82d705a36a7d4e0e6a0a7d249e6603c7470d599f
bucket 39 537 8417c3514cb0ad409e71d4074fcc3a1c6d529a67d5d1ea425c183da6977a9406
bucket 3a 574 ec5b8a68bc9b7c287df2a0240ef51c7aa8604689a0b519902e9edf720f8bf975
bucket 3b 554 216329866bcb1586b21c379226a074ee56f5078efe324b72e8566b5f509b0d6d
bucket 3c 557 aaa7a713f2d27b1a6c85ee17d17691a6b023845090b05fde6c4094806293a50d
bucket 3d 570 374afc5059194eae7e2e7deef729769ad4f65c94b3464c129911d367af05237f
bucket 3e 536 f8a2d526ce14b7531b42775fb2b25d52ebe949e5e54184c2247edd34d6ea8b1f
bucket 3f 522 6691667df73339344633b42cd95882cb14b8cb9b7b9db7aaa6c90807226ca64a
bucket 40 510 3dd67239a39f5b29d8133d9fff1eb1214cfe0710ee56cce53f007acfb94f3fb2
bucket 41 534 aa67cd5b86cba987ee5d50ac97a42b39509f776559d016317420b00cc18cbcfa
bucket 42 566 04a762292a653d55fa3fd95466e45f91ac48af0fe9c164f2dcbf600b0f8cd6d8
bucket 43 555 fad2180971d532c862292070aa7347eedaccba5ef58a34be03cec7ee653c0ba0
bucket 44 563 d8c9f5115753301015b9efab2777538ea05b01e823371ae74d04605a82583434
bucket 45 536 579bb984ec355d41d0af82c264008aba64f4ea99d1fa4af9944c22699efc5c2d
bucket 46 570 a50dfef3a82cfb0ea78883892af454969442ed296eadc1616331a6bfd776902f
bucket 47 570 ab3e7e5b1aacc0744613ad0147c14141f03657c1f43219d15ebdf27fdf1798ff
bucket 48 566 e4f712f5e13180006aec62eae3381cd0befce62ad613f91890dd6569d5550937
bucket 49 567 8bc9afe4257690f0f2b08a91ac5316e6e31fefb976ddb887767c6f2c1c2f37df
bucket 4a 566 3baf270665ed7d3e9c8ddf1c34e3e82c7df53d897a4c0dac03f17b6cbe2d37af
bucket 4b 549 2e9876294b5643bc79c2ca56555c7df87dba754ff495044b0cd8573263d8549e
bucket 4c 571 31acd9187af602a10de74fda864a21b04d7b6a87ba396e02dc650bb5cd9ab181
bucket 4d 527 e47fb9e61b749c28a59e23e49a2bdf80447cb40788c9e1ffa15dec9eee4627ee
bucket 4e 488 1be56f8d187463e87d8744d6564ac1cd01194b1decdb0a1b0c17c442c1ffc4d6
bucket 4f 543 93abf5c6e91b928b74bd6a1576bca857d88b5bd514bd7cee11264f3caf7df349
bucket 50 556 835d3331d1bee0ba2b633637b25a4f18d6fdb8d7fcd5cb4a7a3a2ed310dbed71
bucket 51 544 579e21ebbf8ec4949e1016f54b0736971fb5e795dbf4d62514f6912c1b9785ab
bucket 52 522 06dd5339592f31e5425d727c3b893e1fad3b0bc1b7db1b88667a5cd5afab86ee
bucket 53 553 7b25a24ae923c0d092e745b40bcfdacb0f127c6873cb76755353b0961154bc15
bucket 54 559 cf2909207f3f882bdbc55cea723468e0f6c97ff17e0eb44432cfabcfba310e3b
bucket 55 537 62b27ee244351da9f19e611f38e0865dde01983dc8096d7ece8767e7e1f3a850
bucket 56 558 94ae5747eaa1a020eaad275f2fbc13fd94ef0da90333f4bfa47cb18b7dfe85d5
bucket 57 563 aed8a11e4fdbbdc4783dbe45bca6cb0f825ba62c9e90f47da4f679d8b3775188
bucket 58 537 fc908793aa1b2fac08e23839fb1219a172aa7aa933e5cf88dfc4723e3e93720c
bucket 59 506 81e89a97419fa9b04f8b0deb28cad4aeb91ba74e2249fcd71253ea4fee845ff3
bucket 5a 559 22e4ee2277c70ee7bf75648e9a2ea1c824472623a389f97ce8808bce149ff36d
bucket 5b 572 603ecd611c1c2b921d449c00bc2b55ae446b9db4cae310bae0f66b9758a82142
bucket 5c 546 fdf183681c588574a174047b92e321a5877ba8f9f1af620bb48178a2e4365746
bucket 5d 516 401bdb3b1bd40bf44dbfafaa56a9deca0a0620f762342d768ad7105a0f02bf7e
bucket 5e 563 b4cae0678513ec434c128c54eddc0b7f3813ae6234884016d07e6d6301d58de2
bucket 5f 520 3f7fefa2f5f8a84df6d428019fc829d4b677667a4fa89f185cf0560bac78818b
bucket 60 517 a913b8791e568860d34b244c3b097f1b8f60a04ed266c14c063bf8212d2527cf
bucket 61 565 75731b90becb5fd8144920cf762ef721725ff41ba2d23e44ec0f38646f8f90f9
bucket 62 534 c40672403d2566af63ad08c4f1e4fd06b874999e4c06e8e5838361e588a1f5c4
bucket 63 541 173d8bb3cd43ca6f3123d55851417915a2f6c3fdc12e7543608049ec0fb498c5
bucket 64 569 d2171b263faf2430f52666047434d97bd4fa8ac14d8c38031c4d3fa050870940
bucket 65 559 f0aa1a45f8885c8df8a4d3570d7b64751c99540da28c99cb43000fea3c36bc1d
bucket 66 565 6618d5a46f31a4c691798d5df30e8ee683f2b339a4a0d3fe5dae3535f60d045d
bucket 67 593 0a7aedbd33d91f3dc910179649e70111e618c34b8739615f2fd83397056def07
bucket 68 546 1530c3b37a4996058727fe6976f41b5b65cb4e4c5eb63ba0ae8da33b7f8675d4
bucket 69 536 337c638f973fc8030225d719ddfe71dd78b5557b7dee074e8a030d0d0c84064d
bucket 6a 567 dafa0874283ea03ad628acb4d14983d1ec3605bc028873890e2ab1ab68402236
bucket 6b 523 e139c778f022d90e9477af7933d09aaa25bd642b5e6c40d0e65966dbe8e3f21b
bucket 6c 528 e49983e9e2fc3f37015af978702a2b5b61b145af4275a6add0268e19bb27af58
bucket 6d 516 6e31149521a5a97751866f9e8cd0e29347f64b9b7785cb4256b29863ebb6ba29
bucket 6e 591 11ac004eb740bcadf9cfb2443c5ea4fededb0f569421b69e5046186daad2ad4b
bucket 6f 561 daed297d61e6cfc6389baef2737ae379bb6544421de40a7e94929e949c3cdbd6
bucket 70 528 666d3208ea6014a8d62f382ecc73150edb2d76126602efaa94406bbb449cc4f5
bucket 71 557 38300d9e674a120f21341ea7fa5ff32924284494b2ebd4bda042de75c98cb835
bucket 72 533 dc70fc6018b673af3898d6f44e83bc655a99705a9c5775c7486ccf1bccb44e23
bucket 73 536 d470962f0e24f97bd1ba0eb872073812280f4d775b220554e2a5682d1d1bf73b
bucket 74 516 2b72a207531d7cc77748129faac5bbea31115e99276777748c3f5deef1ad051a
bucket 75 558 3bb68b4e549e4b89132aa605a03d1868f98681fca0bc941af0a4b349e3df84e7
bucket 76 527 c0c76eb5816a2ba2e483d43d5749d63d953e131ebb9e1fd037de59dba9702a57
bucket 77 545 5da5436f3d2396c2ec92fefc3fa68285756bd758a5b34a36732e1fa5bbe53e5e
bucket 78 567 6781739dc2fb0a06c001d90113d809b727d2e8bcdbf515b429cf2256083eb83f
bucket 79 532 b3ea25faa63aacd4cf1cc65b42eed20823f922d22181541fc6d9c1d3237d9ac0
bucket 7a 585 75ea60430651953a1e37b7bde69d73b2cdab8a277b31aa1b7edf9b337c45c355
bucket 7b 536 e975b1f52a69801e53ddc0f8e94743ff5c4cbd55168cfd5c7b6ab7681074f233
bucket 7c 514 9df5a4738289c631f500d307c262dc5c445d71308f03a80f62ff22875e608e2e
bucket 7d 531 4620436ee4f992a4e9976747e2d2249c9fd9604c07348c20983450160288ca95
bucket 7e 527 1be4600ef6f0868bf6e4d16a70bccfcc36d4134d5c17cc665ab28b28dab73fc1
bucket 7f 540 50bfcddda1e2739a07275c62febcc2d5718aaaabd3796c32528daa928241d772
bucket 80 532 fc73a82274f12ef55b98b66d6a90c36ab0e5fad69d73194d6c5ed91ad0625564
bucket 81 573 d059c0d964a37461e76b9b9f19bb52041ee6f2d9f4abfa10bba8ddfa0e328a6b
bucket 82 583 3da78656e95330514bad680f59f444df1eba187b4bda925ce5274023856e05d2
bucket 83 494 d3750e3bab8ebf73de0a4de63016c2ac48551998120a7adbdc4bfe3524667f68
bucket 84 554 36d736d0f90fe6f30a7dd9d52971690b4947fd3f7494a314890208a6ebfdd2db
bucket 85 532 6231fabe0888f1334dd2830128b6e533833de82f2648d85d6bc0627ab97ddfcb
bucket 86 550 93dbb46f9e7e727c6844b2682f551a8eca2d74b367c8693b52423a0a84c21a76
bucket 87 574 4db1c58230287ecf25b77454d7afd2ffaa75c05137581b3dfabaa9d72f7fe44c
bucket 88 552 791a5ff883652066a7d36eca179bc0273c0c05edf1859c68e403830de0ae8a37
bucket 89 549 52537b694fa46517e8801ef649fcabcf43a6f0a7477ffc719e860aead961920e
bucket 8a 543 efb8089d9a71cd12ccb7f21015550cf2600088f9dbb9afa8289003a99076508a
bucket 8b 568 0b72b72bc00d8000f0537e8f2464c1fba50f395cd6afedc5e482d5ddc998059d
bucket 8c 541 544332e8948269c5b0ed0dc8d96be9f067760790f6630890b05822c38fac9109
bucket 8d 526 7d58df88344e0512e7d0a3a6bedc759b3e48bf556b82f94fe2c683ff60e89278
bucket 8e 529 b93cc94050d00b4844aea9a5fbbe3f720e8bb1fb18946ab07408ccac232b7a82
bucket 8f 545 57d497b1d4675ab0647062c0fffec695b3dd37661dbf80b198a941dfde524637
bucket 90 573 7fdcbed5c0a230259257cef51f87787d070b29b056ae6bdc6432bbf023a8bc6d
bucket 91 510 35fd04a8d68f4f7cb804e1ceca8bd9cae2ae2bca14fce33ab00277bc55c96469
bucket 92 566 4f67163af35ba0b6334d2472094a372094dfc0d62494329a87e286c4bffe9151
bucket 93 531 669d49e62f81aaad46b331c57ab2ab394ad2d60bdafc8db445233c3e41442897
bucket 94 543 8ceaba99d1a38be1476e1e8dbd860ecbf1bea797a594eadbf8b5bd8aef4d6ad2
bucket 95 549 fedf2c704af5c54b441b4937c9e8d0dade6e38a2cd7e936d4e8da5f351f07202
bucket 96 558 f9d24ceb966df78eda0c29a0fa286c1f5b2912d725a05c931494241b12ca6a0a
bucket 97 551 9cfa1633dda3a4b389ecaae1bb4244b0f17a55d352390a9770fea766c17570e4
bucket 98 540 1c254edbdd4c2fff2d9b8e104a07a7559dbf2dd0f7be448c0df2c20ee58d1639
bucket 99 591 2fd4f7e9a6fb676862d25025f88a0cb5affdcb0c2885f4f52f47afd08dbf9f2d
bucket 9a 556 ffeb618196f5bf2e926ddc79f56ff5d6b06267d57c347c9fff5f0f0ab7d38d32
bucket 9b 577 84381d703b99067bddcb08fb0c9740262c713f6b5591e2ea095d38c7ffb10aa8
bucket 9c 531 d82a1e25ad4a868d2078f7d1cd20c093721159e513ea9af42d5bcc2b7319e1ec
bucket 9d 553 3586c5653804b43b6b0fc2fceb081c88fb4486bddf2718fdc50ece251f077974
bucket 9e 523 198b75aca17fd5d090de1e5620f3d145e1a5ad532b652d04816c1c7cf110b8aa
bucket 9f 572 2b88dd436c70e948497536a5b1752cb86c19d3d15fc1d22c36aff3d3945d3aa2
bucket a0 534 d809f2c9f805bfdca70663f925bdb1d766cd52b4abbfd6fb7c0f0bee8f31caf6
bucket a1 547 0cd510dc3b2b82887769bc8a8ab8eb7eefcaa860fd17dfe91117755d28dedfc1
bucket a2 618 f0434051551f8881ff9eede70231770843417b53664a19ef0c1a72bd7ee3263e
bucket a3 595 ece2f3ad39283452782dd97d1c305ae9e46f470499deb251ce91d29c2347fc42
bucket a4 560 65e32041aaf496cee69cd6b523f7a6042200d0b72726407991098a762d3acc12
bucket a5 527 31d07989ce623a11a546ca87f693a91207c33de03f888d6f99be114dd1f24948
bucket a6 519 b6650b58e970009848f15afb19476ebeac9d5854489ee7679600eb504405b0fa
bucket a7 560 315f2c5615ba073d4a1941fec567cace4602151c5d7010acf81d1b05b43f159b
bucket a8 557 c8db828347809c82bd3d3865fdfc34f51a18a01d1142986db4d03c9d2a8be93a
bucket a9 565 bbac6a9ff9d112b976d5d971098a228d3a308e99552f140fd8f5e4d1ddf37714
bucket aa 591 d674a95c91c4ec132aeb67b91c29a28b09267f29e9baab15c9416f75e610721f
bucket ab 542 f704d09d143d9205e995261a3aa2fc4671df3a70a66111a0172e31d582ca27bb
bucket ac 525 2cce129f17c3c5cb6fb672815c1ab6c0c17233f83ba56159e602f2c2507c1e09
bucket ad 565 43f62ba32d76c12907c2fb10c5b6ac2a091c7da362d04525e54fb37b7fbb6591
bucket ae 561 485e22a7413165218b1388dd05098b53b4acfe6dbab89885b34c0326be316f32
bucket af 561 48fe82e825005d8943fae54fa7704c6c7d030450ca1a524613410672f7aa8ed8
bucket b0 575 4655be00e99f082139188e89dd1341aaae313f224b7fc7b582ee321143e641c5
bucket b1 516 05131adb4e413bc3c8ac57b5a81b9efc3110fee036dabb988313b5416020e160
bucket b2 522 50ee47b7e32fb187b7c825aa1500f92a06e92240c952325d3cd2cc9f9a098c37
bucket b3 538 36dbef84325472bbc621165e012c507719fd826bbccbca4d8961ec88df9ebf50
bucket b4 536 72f01b0557184f2016dc87554aa1986b6aca0620d65f6c6307bc68d2c4126041
bucket b5 575 ca7695c76f61597406a66afb63a01e5bdc53d32eaee64aa9673a7b0878cd6ea7
bucket b6 536 f24db91c4ac7473a00a76d232fa6446086b0f518ae12532b9316e4825a716dd3
bucket b7 563 0a721018c58616d2159bd35fe42da1be8afaf4a4a661351f4d7af41a3c16f896
bucket b8 567 261aa5fc808b144c62ce2c69c15aa1e9edcfb109d14f8a67c7812151a0191379
bucket b9 539 c3692e304b4c7544c149fee8c0630cf414712b752497baaa6a5023b03f86a0a6
bucket ba 582 b0fd05a59e1c3c3fec217d14142aa27d20e1137570b37806277783d438aa54d0
bucket bb 539 99fce2313794fe49ec99bbcbf97a25e5e55d6006ab5b5f57054304a40c02bd14
bucket bc 509 02e5d6289b3c68a5b0bf170515b9a1f74211aac6a4edbba602f59e2a95d3fb02
bucket bd 548 916bce2336f866b6fd2563a270de58903ac8da4d262ece91c485d94089da23f8
bucket be 519 14bd15d46bce74764e255142fe6d8a122fb80fca3b8f750cd1938fe2a2f8a808
bucket bf 590 f9f784a50ef8a0b963f335d57907bc89d7817f76ab91b41f48e7ea91129f53f9
bucket c0 553 30ef3b667d872af7e4a79a118a99b8b141d1dd4dd7eba8849c25ae29309f4d4b
bucket c1 572 1436dc3d5997ef1ef38bf1c31ff842d1d575441321c4ebd12c2d704007d5fe74
bucket c2 591 9003975d1591b4162c53d25bcefbfeb9ea036bc4d0d2c7919a87c27c233eaab9
bucket c3 542 1546bac1ffa892f19c37354dcc7c276287a807fb721a439d1c6fddfbc524b483
bucket c4 535 431db2d9e4270929281f7cd0c86e8197be2371846276bac9468b21360892fea2
bucket c5 558 9db8ff71a7b28e202d96a6da979143da13200f9ee6a21f67af5fa7db47b1ec1b
bucket c6 533 df06f0635c34080d62cef31be57265ae0d041d2a755a247ccd6f2e76d77462ee
bucket c7 544 13077f8422d01543cb8eb4e08f07855d89f7c92713461bb6e29c9e55fecb9f9f
bucket c8 560 0f3755b55bf5a7bc032d8197b18993495e6f0b732fd894b60c653a7b8130f4b6
bucket c9 542 44d52b90d61ad5b9bc6e03b907ad09354bd2fd4cf5c3394a93da1e5ed6ec21b6
bucket ca 576 746217af4fd3a3c8964ead208f7570aefce7f12035701cf765be36dbc144f0cd
bucket cb 513 934bd55cc2b862f0f47a97a96511786286813329b812ae82ddbe6e517f1b4491
bucket cc 562 569737e47e8c419cb008772d0306f4bd974d3204207bd768efc1c700269a3a88
bucket cd 523 6b1414fe2f9484f99a7dc0cc184785e479a06709ed4e4104ffc941fbb6e42dc4
bucket ce 548 50b65edb15146d94e06f336d0ffd0d4186a33f719f0d10e407033a02abf4a24b
bucket cf 587 3d05643fd1f41f3f14da69a8854b0adb9c57b4fe600c3950b1d1a1d208f12a36
bucket d0 582 c864ec979b7c517afcc972fd8dfbdfe7eea4bb4dcc89d5afcecf18aaf8473f7d
bucket d1 535 af6e72b1aade8aad36ade33cbf2810857096c5957a90d41ca2b2f8edea3b6a4c
bucket d2 569 4e243f3485dfec7cf1297dbf7fc9a234c53a08ac2193b994c4ad9f6159498ae7
bucket d3 533 b661ed24bf5b2effa77390433cf3d83889945b41965fa37d9b7b08965f73ba9e
bucket d4 561 a5a4827902e341581a51481b1a7c42f56d45548de7b5f113a0a3eddf711864f2
bucket d5 540 6e7b258e1f639da7a30ceea7a9bbdec3ea09d1877b29d0eaad545d15fadeabc9
bucket d6 552 301b5368199f071df79b9310a3c2468bc289c96a3403f5ca0b8b683d3fa50bf7
bucket d7 528 53b32d88cbeea1a9222ce5805cf0e5ee3a58e4ae0a60f81d5005025c959eb229
bucket d8 552 007f5ad522705667018b43df68de33d94f9457075e85802b83c164a57e3e9b38
bucket d9 519 9f3868c3b97aba635af60ca7fdeb10c464ceb48ec40702e11020e40b67150cd2
bucket da 555 75d67fd92057944463dceeb7e614641ae3be712cd25228f7a785bc7d0433d5be
bucket db 524 d93d8bb4a231cbaf2fc40875eccad624113b031a08880e5a5d8497825b976f25
bucket dc 543 cdfe1dd130d38e75ffd9c4b084ffe83577b9418d559da501517236b508de23d6
bucket dd 532 1027157599ca673b4f5d58ab905de7cf1075018ffa4f4f7ede4841cc45ea4fb1
bucket de 549 297bf1a904910231bd192bec26ff05b4ca1db7f467e569403e870a290b3328a0
bucket df 536 49919e043bbb217f534065f27c2020a37a1fc11d01faefd94f7d4dcca5e96bb0
bucket e0 582 c684d1cf726a8acc081c0e7d04f12f5bd962cb4c36dbeeb94d7b33cf69a5fe77
bucket e1 558 d13c7f6ef751e8e7d876ea227a4eec5b2ee0e7c2b169034f43ab030d2eb7dfd5
bucket e2 561 b4f7ea2ea4a43dd3cfd01240eb7851ab96a9a4dae4221de7866a6875368053cc
bucket e3 522 2ab046135cf247de79097a62933d6f091b1ab31cae88ce8c102e38584503d28d
bucket e4 538 c381a07d2e53e718b13bb152e7e5e74af33d6ed93e5eb47996830aebc5de97e5
bucket e5 536 eeedc460a90bfd34b4bb76f1bba3331dda6d24e682b3180152ac010147c1e328
bucket e6 586 39e5416504a2494b0454d49c263133f6609d35dc78e414f58110dc3105f84c7a
bucket e7 571 9d34fd54ec4f01b1adefea57f2c4e744f78890c0b68d577fed6147b38e1ef7dc
bucket e8 573 cc621019e4beec144d4f274c32e85370848b51010601b515fc2fea746bf36ab1
bucket e9 557 2fbd2eed9d8f1269a512bfc8282b2417dbcd1bf04abd827891fc7544ec9c49ce
bucket ea 554 fe755093b4fa25609803e05734f63ba5f6bb8cc92fdb9ce14954d27ab04ff652
bucket eb 553 1310be25c0955a39628c711296def186ed018cdb564a6204c4f3781692967d0c
bucket ec 527 d2d867c210dac253e1b404e42a91c48578c03e96d6781e1ebeeab69c2d0869c8
bucket ed 539 3fc514d76c7aaca6a2c15d5d0aa1781fbd75216d4953bc7046e40d35eed3d7c6
bucket ee 587 2bfebd4a27d4ea723334757e177679a8f5cb39d3d54f943277338934a7ec6ac8
bucket ef 573 5d03f66b8944ed37711f3a10bc7732bd2bfca7c082ed0aaeddcc6c97fcee7f8f
bucket f0 537 c7f54b675d07a2f57e49c12660f7af6e49e90ad27abea9ea18e006550ec57a50
bucket f1 587 ef0ef9cb4a3102803a00148124b514e0e5befb98d7bd328e4d1791b3e4cc2477
bucket f2 530 e93eaf3bf172c40b5676e09666fccf2efafaf2bd5bc13bc56ee288b186e34532
bucket f3 570 eba0cc5d831627b15cf417e9db1d34986d0f525aec6a309989d826d5c714eff1
bucket f4 543 843e5aa5d29a0cb96eb77900eb8a28d9ef44507e6a18237a6a8a2ce53b2d95fa
bucket f5 555 ed7c594e40be099e1d09593d6196c56747a8fe1e9a99b2038332b191b0bb0212
bucket f6 525 4095617617be7469048f61d3a1a7f75aaecc661946f90b3ad0616141e80fda61
bucket f7 527 cccb6b5169a1ce011f0a03311ed48296d2f3751a4833ae2228f1110f86c26013
bucket f8 559 9a167d8c513f1ba88ac315849d58732957f1d9f289d252082e957eb2517907c0
bucket f9 568 f0a2bae93fc79a8fa65f65a938ee94043cfdc96953a580f2ce5b8faa37b89bc4
bucket fa 576 4c858b416b734d408967ec0e8dd9d9a9e673e3c57b9409783d1fa8409a46ce6d
bucket fb 553 0e606149e2830e1e10a9373f2d2029e299e3f69cc2c129f2862e7fb7e05f710a
bucket fc 497 261af54803b5b44d266c815850209f780bb510e29854770aadf556beaad7abb0
bucket fd 569 dcbd7f8af929e60fc14c5d3cca8bc90dc55cef285168f8d617476f3c87830d33
bucket fe 529 f69b50061e1773d68afbcce43ac7dccf97f396ccdb1fd9b2989621f5cf4735df
bucket ff 563 4d803f544180dc1dffbcd7d3afe95727a269f01cefc1a2a4fe29fe519e988586
pin VDD TopMetal2 1522880 11080 1542880 23080
pin VDD TopMetal2 2119900 11080 2139900 23080
pin VDD TopMetal2 2716925 11080 2736925 23080
pin VDD TopMetal2 328830 11080 348830 23080
pin VDD TopMetal2 925855 11080 945855 23080
pin VSS TopMetal2 1522880 25080 1542880 37080
pin VSS TopMetal2 2119900 25080 2139900 37080
pin VSS TopMetal2 2716925 25080 2736925 37080
pin VSS TopMetal2 328830 25080 348830 37080
pin VSS TopMetal2 925855 25080 945855 37080
pin clk Metal3 0 59910 2000 60210
pin in0_data[0] Metal3 0 1890320 720 1890520
pin in0_data[10] Metal3 0 1897880 720 1898080
pin in0_data[11] Metal3 0 1905440 720 1905640
pin in0_data[12] Metal3 0 1893680 720 1893880
pin in0_data[13] Metal3 0 1918040 720 1918240
pin in0_data[14] Metal3 0 1906280 720 1906480
pin in0_data[15] Metal3 0 1910480 720 1910680
pin in0_data[16] Metal3 0 1915520 720 1915720
pin in0_data[17] Metal3 0 1892840 720 1893040
pin in0_data[18] Metal3 0 1911320 720 1911520
pin in0_data[19] Metal3 0 1946600 720 1946800
pin in0_data[1] Metal3 0 1898720 720 1898920
pin in0_data[20] Metal3 0 1943240 720 1943440
pin in0_data[21] Metal3 0 1923920 720 1924120
pin in0_data[22] Metal3 0 1939040 720 1939240
pin in0_data[23] Metal3 0 1931480 720 1931680
pin in0_data[24] Metal3 0 1926440 720 1926640
pin in0_data[25] Metal3 0 1925600 720 1925800
pin in0_data[26] Metal3 0 1935680 720 1935880
pin in0_data[27] Metal3 0 1929800 720 1930000
pin in0_data[28] Metal3 0 1928120 720 1928320
pin in0_data[29] Metal3 0 1934840 720 1935040
pin in0_data[2] Metal3 0 1904600 720 1904800
pin in0_data[30] Metal3 0 1928960 720 1929160
pin in0_data[31] Metal3 0 1924760 720 1924960
pin in0_data[3] Metal3 0 1907960 720 1908160
pin in0_data[4] Metal3 0 1918880 720 1919080
pin in0_data[5] Metal3 0 1945760 720 1945960
pin in0_data[6] Metal3 0 1909640 720 1909840
pin in0_data[7] Metal3 0 1908800 720 1909000
pin in0_data[8] Metal3 0 1899560 720 1899760
pin in0_data[9] Metal3 0 1903760 720 1903960
pin in0_ready Metal3 0 1894520 720 1894720
pin in0_valid Metal3 0 1892000 720 1892200
pin in1_data[0] Metal3 0 1919720 720 1919920
pin in1_data[10] Metal3 0 1897040 720 1897240
pin in1_data[11] Metal3 0 1916360 720 1916560
pin in1_data[12] Metal3 0 1902080 720 1902280
pin in1_data[13] Metal3 0 1901240 720 1901440
pin in1_data[14] Metal3 0 1913840 720 1914040
pin in1_data[15] Metal3 0 1896200 720 1896400
pin in1_data[16] Metal3 0 1933160 720 1933360
pin in1_data[17] Metal3 0 1932320 720 1932520
pin in1_data[18] Metal3 0 1927280 720 1927480
pin in1_data[19] Metal3 0 1938200 720 1938400
pin in1_data[1] Metal3 0 1920560 720 1920760
pin in1_data[20] Metal3 0 1936520 720 1936720
pin in1_data[21] Metal3 0 1937360 720 1937560
pin in1_data[22] Metal3 0 1930640 720 1930840
pin in1_data[23] Metal3 0 1939880 720 1940080
pin in1_data[24] Metal3 0 1942400 720 1942600
pin in1_data[25] Metal3 0 1944920 720 1945120
pin in1_data[26] Metal3 0 1940720 720 1940920
pin in1_data[27] Metal3 0 1923080 720 1923280
pin in1_data[28] Metal3 0 1941560 720 1941760
pin in1_data[29] Metal3 0 1944080 720 1944280
pin in1_data[2] Metal3 0 1912160 720 1912360
pin in1_data[30] Metal3 0 1934000 720 1934200
pin in1_data[31] Metal3 0 1922240 720 1922440
pin in1_data[3] Metal3 0 1902920 720 1903120
pin in1_data[4] Metal3 0 1921400 720 1921600
pin in1_data[5] Metal3 0 1917200 720 1917400
pin in1_data[6] Metal3 0 1914680 720 1914880
pin in1_data[7] Metal3 0 1913000 720 1913200
pin in1_data[8] Metal3 0 1891160 720 1891360
pin in1_data[9] Metal3 0 1907120 720 1907320
pin in1_ready Metal3 0 1895360 720 1895560
pin in1_valid Metal3 0 1900400 720 1900600
pin reg_ack Metal4 1574780 2172780 1574980 2173500
pin reg_addr[0] Metal4 1601660 2172780 1601860 2173500
pin reg_addr[1] Metal4 1600700 2172780 1600900 2173500
pin reg_addr[2] Metal4 1603580 2172780 1603780 2173500
pin reg_addr[3] Metal4 1598780 2172780 1598980 2173500
pin reg_addr[4] Metal4 1608380 2172780 1608580 2173500
pin reg_addr[5] Metal4 1607420 2172780 1607620 2173500
pin reg_addr[6] Metal4 1605500 2172780 1605700 2173500
pin reg_addr[7] Metal4 1606460 2172780 1606660 2173500
pin reg_clk Metal4 1553660 2172780 1553860 2173500
pin reg_rdata[0] Metal4 1575740 2172780 1575940 2173500
pin reg_rdata[10] Metal4 1634300 2172780 1634500 2173500
pin reg_rdata[11] Metal4 1596860 2172780 1597060 2173500
pin reg_rdata[12] Metal4 1602620 2172780 1602820 2173500
pin reg_rdata[13] Metal4 1676540 2172780 1676740 2173500
pin reg_rdata[14] Metal4 1657340 2172780 1657540 2173500
pin reg_rdata[15] Metal4 1616060 2172780 1616260 2173500
pin reg_rdata[16] Metal4 1729340 2172780 1729540 2173500
pin reg_rdata[17] Metal4 1728380 2172780 1728580 2173500
pin reg_rdata[18] Metal4 1733180 2172780 1733380 2173500
pin reg_rdata[19] Metal4 1705340 2172780 1705540 2173500
pin reg_rdata[1] Metal4 1590140 2172780 1590340 2173500
pin reg_rdata[20] Metal4 1719740 2172780 1719940 2173500
pin reg_rdata[21] Metal4 1769660 2172780 1769860 2173500
pin reg_rdata[22] Metal4 1717820 2172780 1718020 2173500
pin reg_rdata[23] Metal4 1763900 2172780 1764100 2173500
pin reg_rdata[24] Metal4 1715900 2172780 1716100 2173500
pin reg_rdata[25] Metal4 1766780 2172780 1766980 2173500
pin reg_rdata[26] Metal4 1713980 2172780 1714180 2173500
pin reg_rdata[27] Metal4 1708220 2172780 1708420 2173500
pin reg_rdata[28] Metal4 1735100 2172780 1735300 2173500
pin reg_rdata[29] Metal4 1777340 2172780 1777540 2173500
pin reg_rdata[2] Metal4 1570940 2172780 1571140 2173500
pin reg_rdata[30] Metal4 1744700 2172780 1744900 2173500
pin reg_rdata[31] Metal4 1776380 2172780 1776580 2173500
pin reg_rdata[3] Metal4 1593980 2172780 1594180 2173500
pin reg_rdata[4] Metal4 1604540 2172780 1604740 2173500
pin reg_rdata[5] Metal4 1584380 2172780 1584580 2173500
pin reg_rdata[6] Metal4 1599740 2172780 1599940 2173500
pin reg_rdata[7] Metal4 1597820 2172780 1598020 2173500
pin reg_rdata[8] Metal4 1633340 2172780 1633540 2173500
pin reg_rdata[9] Metal4 1677500 2172780 1677700 2173500
pin reg_req Metal4 1541180 2172780 1541380 2173500
pin reg_rst_n Metal4 1534460 2172780 1534660 2173500
pin reg_wdata[0] Metal4 1621820 2172780 1622020 2173500
pin reg_wdata[10] Metal4 3025340 2172780 3025540 2173500
pin reg_wdata[11] Metal4 3024380 2172780 3024580 2173500
pin reg_wdata[12] Metal4 3023420 2172780 3023620 2173500
pin reg_wdata[13] Metal4 3022460 2172780 3022660 2173500
pin reg_wdata[14] Metal4 3021500 2172780 3021700 2173500
pin reg_wdata[15] Metal4 3020540 2172780 3020740 2173500
pin reg_wdata[16] Metal4 3019580 2172780 3019780 2173500
pin reg_wdata[17] Metal4 3018620 2172780 3018820 2173500
pin reg_wdata[18] Metal4 3017660 2172780 3017860 2173500
pin reg_wdata[19] Metal4 3016700 2172780 3016900 2173500
pin reg_wdata[1] Metal4 1630460 2172780 1630660 2173500
pin reg_wdata[20] Metal4 3015740 2172780 3015940 2173500
pin reg_wdata[21] Metal4 3014780 2172780 3014980 2173500
pin reg_wdata[22] Metal4 3013820 2172780 3014020 2173500
pin reg_wdata[23] Metal4 3012860 2172780 3013060 2173500
pin reg_wdata[24] Metal4 3011900 2172780 3012100 2173500
pin reg_wdata[25] Metal4 3010940 2172780 3011140 2173500
pin reg_wdata[26] Metal4 3009980 2172780 3010180 2173500
pin reg_wdata[27] Metal4 3009020 2172780 3009220 2173500
pin reg_wdata[28] Metal4 3008060 2172780 3008260 2173500
pin reg_wdata[29] Metal4 3007100 2172780 3007300 2173500
pin reg_wdata[2] Metal4 1837820 2172780 1838020 2173500
pin reg_wdata[30] Metal4 3006140 2172780 3006340 2173500
pin reg_wdata[31] Metal4 3005180 2172780 3005380 2173500
pin reg_wdata[3] Metal4 1838780 2172780 1838980 2173500
pin reg_wdata[4] Metal4 1594940 2172780 1595140 2173500
pin reg_wdata[5] Metal4 1578620 2172780 1578820 2173500
pin reg_wdata[6] Metal4 1581500 2172780 1581700 2173500
pin reg_wdata[7] Metal4 1571900 2172780 1572100 2173500
pin reg_wdata[8] Metal4 3004220 2172780 3004420 2173500
pin reg_wdata[9] Metal4 3003260 2172780 3003460 2173500
pin reg_write Metal4 1624700 2172780 1624900 2173500
pin rst_n Metal3 0 79650 2000 79950
pin scan_en Metal4 2449340 2172780 2449540 2173500
pin scan_in[0] Metal4 1491260 2172780 1491460 2173500
pin scan_in[10] Metal4 1583420 2172780 1583620 2173500
pin scan_in[11] Metal4 1585340 2172780 1585540 2173500
pin scan_in[12] Metal4 1588220 2172780 1588420 2173500
pin scan_in[13] Metal4 1591100 2172780 1591300 2173500
pin scan_in[14] Metal4 1572860 2172780 1573060 2173500
pin scan_in[15] Metal4 1576700 2172780 1576900 2173500
pin scan_in[16] Metal4 1579580 2172780 1579780 2173500
pin scan_in[17] Metal4 1582460 2172780 1582660 2173500
pin scan_in[18] Metal4 1586300 2172780 1586500 2173500
pin scan_in[19] Metal4 1589180 2172780 1589380 2173500
pin scan_in[1] Metal4 1488380 2172780 1488580 2173500
pin scan_in[20] Metal4 1592060 2172780 1592260 2173500
pin scan_in[21] Metal4 1490300 2172780 1490500 2173500
pin scan_in[22] Metal4 1487420 2172780 1487620 2173500
pin scan_in[23] Metal4 1485500 2172780 1485700 2173500
pin scan_in[24] Metal4 1482620 2172780 1482820 2173500
pin scan_in[25] Metal4 1479740 2172780 1479940 2173500
pin scan_in[26] Metal4 1476860 2172780 1477060 2173500
pin scan_in[27] Metal4 1473980 2172780 1474180 2173500
pin scan_in[28] Metal4 3002300 2172780 3002500 2173500
pin scan_in[29] Metal4 3001340 2172780 3001540 2173500
pin scan_in[2] Metal4 1484540 2172780 1484740 2173500
pin scan_in[3] Metal4 1481660 2172780 1481860 2173500
pin scan_in[4] Metal4 1478780 2172780 1478980 2173500
pin scan_in[5] Metal4 1475900 2172780 1476100 2173500
pin scan_in[6] Metal4 1473020 2172780 1473220 2173500
pin scan_in[7] Metal4 1573820 2172780 1574020 2173500
pin scan_in[8] Metal4 1577660 2172780 1577860 2173500
pin scan_in[9] Metal4 1580540 2172780 1580740 2173500
pin scan_out[0] Metal4 1355900 2172780 1356100 2173500
pin scan_out[10] Metal4 1698620 2172780 1698820 2173500
pin scan_out[11] Metal4 1694780 2172780 1694980 2173500
pin scan_out[12] Metal4 1691900 2172780 1692100 2173500
pin scan_out[13] Metal4 1689020 2172780 1689220 2173500
pin scan_out[14] Metal4 1709180 2172780 1709380 2173500
pin scan_out[15] Metal4 1706300 2172780 1706500 2173500
pin scan_out[16] Metal4 1700540 2172780 1700740 2173500
pin scan_out[17] Metal4 1697660 2172780 1697860 2173500
pin scan_out[18] Metal4 1695740 2172780 1695940 2173500
pin scan_out[19] Metal4 1692860 2172780 1693060 2173500
pin scan_out[1] Metal4 1358780 2172780 1358980 2173500
pin scan_out[20] Metal4 1689980 2172780 1690180 2173500
pin scan_out[21] Metal4 1354940 2172780 1355140 2173500
pin scan_out[22] Metal4 1357820 2172780 1358020 2173500
pin scan_out[23] Metal4 1364540 2172780 1364740 2173500
pin scan_out[24] Metal4 1367420 2172780 1367620 2173500
pin scan_out[25] Metal4 1370300 2172780 1370500 2173500
pin scan_out[26] Metal4 1373180 2172780 1373380 2173500
pin scan_out[27] Metal4 1376060 2172780 1376260 2173500
pin scan_out[28] Metal4 3000380 2172780 3000580 2173500
pin scan_out[29] Metal4 2999420 2172780 2999620 2173500
pin scan_out[2] Metal4 1363580 2172780 1363780 2173500
pin scan_out[3] Metal4 1366460 2172780 1366660 2173500
pin scan_out[4] Metal4 1369340 2172780 1369540 2173500
pin scan_out[5] Metal4 1372220 2172780 1372420 2173500
pin scan_out[6] Metal4 1375100 2172780 1375300 2173500
pin scan_out[7] Metal4 1710140 2172780 1710340 2173500
pin scan_out[8] Metal4 1707260 2172780 1707460 2173500
pin scan_out[9] Metal4 1701500 2172780 1701700 2173500
pin tck Metal4 1486460 2172780 1486660 2173500
pin tdi Metal4 1437500 2172780 1437700 2173500
pin tdo Metal4 1489340 2172780 1489540 2173500
pin test_mode Metal4 1798460 2172780 1798660 2173500
pin tms Metal4 1444220 2172780 1444420 2173500
pin tok0_abort Metal3 3065040 1881080 3065760 1881280
pin tok0_commit Metal3 3065040 1876040 3065760 1876240
pin tok0_data[0] Metal3 3065040 1899560 3065760 1899760
pin tok0_data[10] Metal3 3065040 1870160 3065760 1870360
pin tok0_data[11] Metal3 3065040 1915520 3065760 1915720
pin tok0_data[12] Metal3 3065040 1911320 3065760 1911520
pin tok0_data[13] Metal3 3065040 1860080 3065760 1860280
pin tok0_data[14] Metal3 3065040 1901240 3065760 1901440
pin tok0_data[15] Metal3 3065040 1834040 3065760 1834240
pin tok0_data[16] Metal3 3065040 1878560 3065760 1878760
pin tok0_data[17] Metal3 3065040 1891160 3065760 1891360
pin tok0_data[18] Metal3 3065040 1876880 3065760 1877080
pin tok0_data[19] Metal3 3065040 1836560 3065760 1836760
pin tok0_data[1] Metal3 3065040 1896200 3065760 1896400
pin tok0_data[20] Metal3 3065040 1892840 3065760 1893040
pin tok0_data[21] Metal3 3065040 1832360 3065760 1832560
pin tok0_data[22] Metal3 3065040 1871000 3065760 1871200
pin tok0_data[23] Metal3 3065040 1850840 3065760 1851040
pin tok0_data[24] Metal3 3065040 1856720 3065760 1856920
pin tok0_data[25] Metal3 3065040 1903760 3065760 1903960
pin tok0_data[26] Metal3 3065040 1833200 3065760 1833400
pin tok0_data[27] Metal3 3065040 1838240 3065760 1838440
pin tok0_data[28] Metal3 3065040 1913000 3065760 1913200
pin tok0_data[29] Metal3 3065040 1845800 3065760 1846000
pin tok0_data[2] Metal3 3065040 1835720 3065760 1835920
pin tok0_data[30] Metal3 3065040 1837400 3065760 1837600
pin tok0_data[31] Metal3 3065040 1855040 3065760 1855240
pin tok0_data[3] Metal3 3065040 1844120 3065760 1844320
pin tok0_data[4] Metal3 3065040 1893680 3065760 1893880
pin tok0_data[5] Metal3 3065040 1902920 3065760 1903120
pin tok0_data[6] Metal3 3065040 1907960 3065760 1908160
pin tok0_data[7] Metal3 3065040 1884440 3065760 1884640
pin tok0_data[8] Metal3 3065040 1900400 3065760 1900600
pin tok0_data[9] Metal3 3065040 1875200 3065760 1875400
pin tok0_ready Metal3 3065040 1877720 3065760 1877920
pin tok0_valid Metal3 3065040 1871840 3065760 1872040
pin tok1_abort Metal3 3065040 1851680 3065760 1851880
pin tok1_commit Metal3 3065040 1866800 3065760 1867000
pin tok1_data[0] Metal3 3065040 1914680 3065760 1914880
pin tok1_data[10] Metal3 3065040 1909640 3065760 1909840
pin tok1_data[11] Metal3 3065040 1834880 3065760 1835080
pin tok1_data[12] Metal3 3065040 1902080 3065760 1902280
pin tok1_data[13] Metal3 3065040 1852520 3065760 1852720
pin tok1_data[14] Metal3 3065040 1905440 3065760 1905640
pin tok1_data[15] Metal3 3065040 1840760 3065760 1840960
pin tok1_data[16] Metal3 3065040 1839080 3065760 1839280
pin tok1_data[17] Metal3 3065040 1894520 3065760 1894720
pin tok1_data[18] Metal3 3065040 1858400 3065760 1858600
pin tok1_data[19] Metal3 3065040 1906280 3065760 1906480
pin tok1_data[1] Metal3 3065040 1867640 3065760 1867840
pin tok1_data[20] Metal3 3065040 1904600 3065760 1904800
pin tok1_data[21] Metal3 3065040 1886120 3065760 1886320
pin tok1_data[22] Metal3 3065040 1895360 3065760 1895560
pin tok1_data[23] Metal3 3065040 1848320 3065760 1848520
pin tok1_data[24] Metal3 3065040 1912160 3065760 1912360
pin tok1_data[25] Metal3 3065040 1843280 3065760 1843480
pin tok1_data[26] Metal3 3065040 1841600 3065760 1841800
pin tok1_data[27] Metal3 3065040 1846640 3065760 1846840
pin tok1_data[28] Metal3 3065040 1869320 3065760 1869520
pin tok1_data[29] Metal3 3065040 1844960 3065760 1845160
pin tok1_data[2] Metal3 3065040 1913840 3065760 1914040
pin tok1_data[30] Metal3 3065040 1885280 3065760 1885480
pin tok1_data[31] Metal3 3065040 1839920 3065760 1840120
pin tok1_data[3] Metal3 3065040 1898720 3065760 1898920
pin tok1_data[4] Metal3 3065040 1892000 3065760 1892200
pin tok1_data[5] Metal3 3065040 1879400 3065760 1879600
pin tok1_data[6] Metal3 3065040 1908800 3065760 1909000
pin tok1_data[7] Metal3 3065040 1849160 3065760 1849360
pin tok1_data[8] Metal3 3065040 1910480 3065760 1910680
pin tok1_data[9] Metal3 3065040 1907120 3065760 1907320
pin tok1_ready Metal3 3065040 1862600 3065760 1862800
pin tok1_valid Metal3 3065040 1865960 3065760 1866160
pin trst_n Metal4 1480700 2172780 1480900 2173500
layer 1/0 1219 f001fb96d92a3e6a6defddb3addf9fee4d998f68b0432d69b1acbd35c816efd5
layer 5/0 1079 f763f4f471b49b833ffc98e161eebb77a51e1eddb45a5aa555f53995900958e6
layer 6/0 9173 048cb3bc2907ea87b52646457bac020d96b1cbb010566dff211916b45cfe1f28
layer 14/0 531 e245a3c4722cb9efbf1c528da7a18a249a23362405bbe83c52bd006e21fea697
layer 16/0 142 6113a182f95658582fa859a646d1d14a083faeff6696966741be6915701d5af1
layer 25/0 12 f427cb304779d45823f9e17dd9c5a31425cbce0662f48a96524d3831f7d3baea
layer 31/0 275 cda3fc7f29db36a94a4f8ac8685c1cbf9111fb5dab35b081d00e16e3d4d772e0
layer 63/0 57 f80759e288edeae91aff0c580bb5a60adbf342f04c07e43cd0f5ca8bbfaa6bdd
layer 99/31 4 cfd93030c6878884e60b45ff6371b3d7e768c994005fb5bce9008e743e9b64fc
layer 189/4 117 2cbbf2d80c433bb15a8f6b9c40d38322172d970eb4f3be5e51525211441e8871
