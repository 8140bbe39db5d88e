00000011005FDB35
0000000C085FDB35
FFB1589BFFAEC716
FFB305FFFFB23CBC
FFAF9059FFAFAB37
FFB221DEFFB0747A
B6D8052492492488
924924A88DB6DB6D
0000000040000524
B6DC0000001BBF80
026CD2D90000056D
00002374019B0000
011B00000BE0001B
0378005F00003360
0000016F9ED90000
B300000004EDB6D0
000000005E000014
6E80000000006C80
0000001100EF5962
0000000C08EF5962
FF53A56DFF5C3FF9
FF4ED827FF4CF104
FF5772B3FF558B90
FF51BE4AFF5A58D6
0000440000000000
0000000089800000
012A000000000540
0000012580000000
9267000001568600
015E932D0000015C
B00001249A55C000
0028A0000126045C
0125808910000122
B4000125F0E92C00
922064C001249348
000160000CB800C6
00000011009BF6FB
0000000C089BF6FB
FFAF4781FF755AEF
FFA04B9DFFBD4266
FF9250B8FFCC3D4A
FF8355D4FFDA382F
0000000048000000
600000000000D000
0F63F00000000091
2440076DB6DB6D80
130000001D24B449
0000090000000000
000000000A000000
3E00000000002C00
000006E000D80000
0BA0000004A007B7
0120000000000260
0000014000000000
00000011007CB47C
0000000C087CB47C
00962FA1007947F1
007D44E6008A39C3
008140DA009232AC
00853DCF008E36B8
00000000C2200000
71600000000C6C40
000C4C000000000C
DB6D000C4A000000
492492490ED84FB6
08924924924C0492
0000000C50000000
50000000000C5000
0072500000000002
0000006250000000
1800000000125000
0260000000000395
0000001100D7023F
0000000C08D7023F
FF90E24BFF7CE028
FFC1E8A2FFB7E791
FFA3E56EFF86E139
FF9AE35CFFADE67F
3440000000000000
0000B74000000002
00000000B7400000
B6DB24924927B789
DB6DB6DB6DB6DB6D
24924927B7496DB6
B74000000000B740
0000B74000000000
00000000B7400000
B74000000000B740
0001B74000000001
00000003B7400000
000000110009F0B7
0000000C0809F0B7
FFD4BB71FFFDE836
FFBFA58EFFB59A9D
FFF3DD45FFE8D253
FFDEC762FFCAB080
0000000000000000
0000000000000000
0D24924924910000
0000164924924920
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
01D6000000000153
0000002000000000
0000000000000000
000000110068B728
0000000C0868B728
00AB516700F34F54
0064527B004C5381
007C527400C35061
00DB505A0094516E
2601492492492440
9249280249249249
493C9249502A4924
011200000000001A
882C0292E07800F0
1D2498F0749280A4
2492112497005492
E00124920124A802
600E0019249220B4
24924CF1C0E92492
0149249249264069
49283A4924924926
0000001100532415
0000000C08532415
00CE2D9000D60E95
00A0E97500B78B83
00C74D8C00BF6C87
00AFAA7E00A8CA7A
0000000000000000
DB6E000000029B44
0066F66F00000056
A00029B6E04DD000
DB4DC0006DB6DAAD
7866DB6D80006F36
00006846DB6D0000
DB0000007803DBF4
6DB6DA0000006FD4
0000BDB6D0000000
0000000000A80000
0000000000000000
000000110043122C
0000000C0843122C
00AF65970090589F
00FD848400DE778C
00BF6B9300CE7190
00A05E9B00ED7E88
249211B6D1000000
DB6DB6DBADB6DB49
792493692492CDB6
0000742A06C00000
730000007A340BA0
09B6DD0000008D41
B68006E7092493C0
00000000ADB6DB6D
0000000000000000
0000000000000000
0000000000000000
0000000000000000
00000011006AAD84
0000000C086AAD84
FF56DA83FF1DCE65
FF73E092FF90E5A0
FFE6F7CDFFADEBAF
FF3AD474FFC9F1BE
0000000000000000
0000000000000000
00000001A2000000
0F78000000F74B00
00C8019000000058
000000500F780000
C200000000F72B00
0000000000000001
0000000000000000
4924000000000000
2492492401492492
0000000000000249
0000001100985023
0000000C08985023
FFEA2702FF571A20
FFAB210FFF962013
FF6C1C1CFF811E17
FFD52506FFC0230B
0000000000000000
1900000000001100
0000190000000000
5800000019000000
1917125800001900
0000191FAACB0000
0029000019868019
19440011000019DC
00001905817E0000
2C800000190C9E7C
1900000000001900
0000190000000000
00000011001448AE
0000000C081448AE
FF4BC094FF3ECA80
FF6CA7C7FF58B6A9
FF52BB9EFF45C58A
FF5FB1B3FF65ACBD
3740000004680200
C84CB6400009A0D8
0002C88E92000002
80000002C80F8000
C805D0000002C809
0002C801A0000002
B2000002C803B000
C80234000002C802
0002C8006C000002
47400002C8002700
00000D800002C800
0000000004C00001
0000001100659EAA
0000000C08659EAA
00444E4100190447
00617F3D00271D45
0053663F007EB039
0070973B00363543
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
148C000000000220
02CE349400000000
00000A4841200000
000000000A488000
000000000000035C
0000001100F6AD31
0000000C08F6AD31
FF38EADDFFC4DCAD
FF8CE2C0FF00F0F0
FF70E5CAFF54E7D3
FF1CEDE6FFA8DFB7
000000051A200000
0AC00000000522A0
0005120000000005
0C00000451000000
930E245800049400
000490097E960004
0012000488AA0154
BB8A81910004A02B
000492C94BD30004
5A000064971524A0
000000000055CE00
0025800000000015
00000011008C045A
0000000C088C045A
FF21790CFF245C06
FF1E9611FF1AC11A
FF20870FFF1DA414
FF236A09FF1BB317
50000008A00D1000
924930000008B46D
0008938940000008
20000074A0112000
A01922000014A015
000896492A2F0004
295300089259A752
A00024380008B520
0008A00044000008
55400008A0003440
A00014C00008A000
000EF80005000008
0000001100B62894
0000000C08B62894
FF93ACECFFA4BAF4
FF305ABBFF839FE4
FF5175CBFF6283D3
FF4168C3FF7291DC
0160000000600088
0060016000000060
0000006001600000
0160000001600160
DB6DB6E00001AB77
ADB6DB6DB6F8CDB6
B76036B7ED77B6E0
80633B6000360060
00674063B5600056
91600006DC6DF160
0C64016000055B6E
000000A001600000
0000001100CD916A
0000000C08CD916A
FFBC5C8AFFE26625
FFCB6062FFC45E76
FFD3624EFFAD58B3
FFB55A9FFFDA6439
030000000C600440
24C00300000024A0
0001640003000000
83000000E7000300
64927F000000A74A
0000649249300000
C925000124C14926
24A0C93800012102
000724924900000B
0300000524921F00
180003000003106B
0009280003000003
00000011004AA9E4
0000000C084AA9E4
FF7256D6FF191D98
FF322DAAFF3F35B3
FF2625A1FF4C3EBB
FF654ECDFF5946C4
9280249249249240
0000000324924924
A000000000046000
814924924924C011
4925018924924924
2492493C06492492
22492492492C0E49
4902924924924980
24924A0212492492
92492492780C9249
004492492492581C
2492002492492493
00000011007BFC4B
0000000C087BFC4B
FFD0B84FFF9A8170
FFE2CA45FFF4DC3A
FF765D85FFAC9365
FF886F7AFFBEA65A
2492B6DB6DB63488
B6CD6D8AB1249249
B6DB6DA9DB6ABF6D
399AB6DB6DA57B62
6DB72496B6DB6DB1
B6DB6DB6F92DB6DB
DB6DB6DB6DB6DB6D
6DB6DB6DB6DB6DB6
B6DB6DB6DB6DB6DB
DB6DB6DB6DB6DB6D
6DB6DB6DB6DB6DB6
B6DB6DB6DB6DB6DB
0000001100AE22FA
0000000C08AE22FA
003BD8E40021E0FD
0070C8B100A4B87F
00BFB06500D9A84C
008AC0980056D0CA
4918492492492488
B6DB6B0892492492
03FFFFFFFB30DB6D
29301E4924924930
0038053005249249
00001A92FB300000
C9300001E4924930
2800793000012221
0005380019300007
2930000F10003930
64BE493000032600
000054925B300001
0000001100D9BE01
0000000C08D9BE01
FFC16251FFCD5851
FF799D50FF918950
FF859350FFA97651
FFB56C51FF9D7F50
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000001000000000
DB6DB6DD02340000
EDB6DB6DB6DDCDB6
0000001100D97B61
0000000C08D97B61
0049EAAB0050D64A
004DDE710046F2D2
004CE284004AE698
004FDA5D0047EEBF
0003492492488000
924800044924924A
4924924880024924
803249249248802A
924881D249249248
4924924A01524924
01524924924B8152
9254015249249258
4924925C01524924
0152492492200152
92000152492492A0
4924940298924924
0000001100CB6E37
0000000C08CB6E37
FFD4E7DDFFD0FBE4
FFEB84BCFFEF70B5
FFE698C2FFD9D3D7
FFDDBFD0FFE2ACC9
04A0000000000688
000004A000000000
0000000004A00000
04A00000000004A0
000084A000000000
000004C954A00000
14A000000A4EA4A0
1A0004A0000032E0
00001A2004A00000
24A000003AA464A0
00F5FF8000000249
0000000000000000
000000110067FBE5
0000000C0867FBE5
FFBA5A37FFA47D39
FFA77839FFB16938
FFAD6E38FFB46438
FFAA7338FFB75F37
0000240000000000
0000000025000000
64C00000000084B0
0000089A00000000
806A500003120000
00426C2492800392
9248A49249249270
49BFFC4B44924924
00064940044F1FFE
E2680001892C0C70
092492400001493A
00000524EA000000
00000011006AC887
0000000C086AC887
FFC04689FFD44A7D
FF8339AFFF462CD4
FF973DA2FFAB4196
FF6F35BBFF5A30C8
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
2491000000000000
9249249049249249
03FFFFFFFFA88D24
0000001100FFF9ED
0000000C08FFF9ED
FFCD2C3FFFEF057C
FFDE195DFFB34A11
FFC43630FFE60F6D
FFD5234EFFBC4020
000001A440000000
B00000000054A000
0006910000000004
0000000152800000
1A440000000012C0
0000054A00000000
2496C92492492496
00152800E9249249
000000012C000000
54A000000001A440
000004B000000000
0000000006970000
0000001100C24423
0000000C08C24423
008160DE005E61D9
00DA5DEB00A55FE3
00C85EE8007060DC
00935FE100B75EE6
B76000000089A200
3B6DB6D00000066D
00002B6DB6D80000
16DF00011B7E66DF
2B77A6DC00005BA0
00002B6DB6D00000
D64000009D6DB6E0
D000168000016839
0001680076400002
B64000009A00D640
07D51C0000012B75
0000000000000000
0000001100665BD0
0000000C08665BD0
009EDAB400ADF2BD
008EC1AA0042487C
0051608500709198
007FA9A10061798F
0000000048000000
9400000000069100
0008940000000008
0000000894000000
9400000000089400
000A940000000008
0000001494000000
94000000000C9400
0008940000000008
49C0000894000000
924924B8F24C9692
DB6DB6DB6D884924
0000001100E21048
0000000C08E21048
FFBA5ED1FFB809D1
FFBB7BD0FFBDD0D0
FFBCB4D0FFB925D1
FFB942D1FFBC97D0
D600000023491000
681B7400000016FA
0001981B0A400000
1A000001981B05C0
2D3522000001D01B
000001AAF0000000
00000000001B0000
001B00000000001B
0000001B00000000
00000000001B0000
001B00000000001B
0000001F80000000
000000110016056E
0000000C0816056E
FF8ED943FFD7DBC9
FFBADA94FFABDA79
FFC8DBAEFF71D80E
FF80D829FF9DD95E
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000002200000
06C0000000002C8C
0000000000000000
492404924924924F
DB6DB6DBB2492492
00000000000015B6
00000011004CCF10
0000000C084CCF10
00B1CE0B0034A79F
006AB860008DC335
009FC8200058B275
007BBD4A0046AD8A
9000000000009000
0930900000001940
000029A090000000
9000000004009000
0000900000000000
0000000090000000
9000000000009000
0000900000000000
000000D090000000
9000000006249000
0424900000000724
000000D950000000
0000001100F597A0
0000000C08F597A0
FF87EA59FFA3E249
FF6BF368FF41FF80
FF95E651FF4FFB78
FF5DF770FF79EE61
0000003491000000
9460000000349100
0044924980000034
3000032492495000
9711200002249369
1924971D2A000524
6000012497A97000
9249000001A49489
0034924E800000A4
0000003512000000
922000000035D200
0000522000000019
00000011008764AD
0000000C088764AD
FF7A8A82FF86C5D8
FF83B6C3FF7D9998
FF80A8ADFF715E42
FF746D57FF777B6D
28C0088000000000
0000194012500000
1250000019401250
C9401250B1601940
3F9248401219249A
1248C03249401249
6940124E00724940
5DF39940124E00B2
1249249119401248
1940122324E81940
0000194012501300
1250000004001250
0000001100C82D67
0000000C08C82D67
FF455B8EFF16B7A8
FF397294FF68167A
FF22A0A1FF514487
FF2D899BFF5C2D81
0000000000000000
9249248800000000
00000000000000A4
0000000000000000
0000000000000000
0032630000000000
0000052C92A00000
92E00000A88292A0
4C0006200000380B
4921840002600000
9424924F6A4932D2
01E478000000092C
000000110046AE9E
0000000C0846AE9E
00683C8800CC7B4E
009A5B6B00573192
00AB66610078467F
0089517500BB7058
0000000000000000
9249249100000000
8924924924926924
2496A9249249248C
92492496E9249249
16DB6DB6DB70E924
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000001100A7E944
0000000C08A7E944
008F306F00A30F74
007A51690029D653
0052945E0015F74E
003EB55900667264
0000000000000000
8000000000004000
0007000000000006
0000000700000000
0000000000070000
0007000000000007
0000000700000000
2000000000072800
0007300000000007
0000000700000000
0000000000070000
0007C00000000007
00000011004DEC23
0000000C084DEC23
00A6792700AF8323
00D1A91100D9B20C
00E2BC0800C0961A
00B78C1E00C89F15
B6DA249249249248
6DB6DB6D8DB6DB6D
F9B6DB6DB6DB76DB
9249249249249249
4924924924924924
2492492492492492
9249249249249249
4924924924924924
2492492492492492
9249249249249249
4924924924924924
2492492492492492
00000011001E0811
0000000C081E0811
FF7DDE2AFF28888D
FF4CAD63FF40A171
FF65C546FF59B954
FF71D238FF34947F
1200000000001200
0000120000000000
0000000012000000
1200000000011200
000192C000000001
0000000293000000
1A00000000021F80
00011A0000000001
000000011A000000
1A00000000011A00
00021A0000000001
000000021A000000
00000011004A95F9
0000000C084A95F9
007C3667007D1C6A
007A4F650074CF57
00779C5C00796962
0078825F0075B55A
0000000291000000
9300000030869300
AA8693000000AA86
0000AA8692C00000
97200000AA869240
AA8693000000AA86
0000AA8693000000
93000000AA869300
AA8693000000AA86
0000AA8693000000
91000000EB869300
0000000000000C01
0000001100DD5274
0000000C08DD5274
00779B2F00555617
0091CF41006F8A29
0080AC350088BE3B
00667923005E671D
08808D0000000240
5D000780CDE1AA00
02B25D00780009C0
540000375D001200
DD003C000076DD00
00011DE940000002
320000005B71CC00
5B65960000005B82
00015C6D87C00000
B20000005DEE2600
0B6DB40000005C11
0000002FB7800000
FFFFFFFFFFFFFFFF
