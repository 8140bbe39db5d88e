0000000E005FDB35
00021209185FDB35
FFB1589BFFAEC716
FFB305FFFFB23CBC
FFAF9059FFAFAB37
FFB221DEFFB0747A
0000D9E600003810
01F6000001C6FA00
00994A0800000738
86BA584E095B6B28
8034461E202A0A94
A37C1D13A4280090
2CC2EFEB75BD5260
B40038D786265C60
0000000000020A48
0000000D00EF5962
0001F00818EF5962
FF53A56DFF5C3FF9
FF4ED827FF4CF104
FF5772B3FF558B90
FF51BE4AFF5A58D6
610D600C10000000
078D183004E49127
EC802FC250660AC4
674025A255767778
99C0DEBD20801821
0C01F4A84394591C
832A93B82CE0084B
00008000D940111C
0000000C009BF6FB
00018507189BF6FB
FFAF4781FF755AEF
FFA04B9DFFBD4266
FF9250B8FFCC3D4A
FF8355D4FFDA382F
6035C00EBBC00000
403DE44D1FF084D9
D3601A10592D7455
CA522C10000C900D
ABBA6F02C2C43601
00000015841273C7
0000000000000010
0000000C007CB47C
00019B07187CB47C
00962FA1007947F1
007D44E6008A39C3
008140DA009232AC
00853DCF008E36B8
69460000CC540000
C4A0576804A87401
00B2607B9800F36C
4600005F9CB81400
40244278FA80006D
003655414E02880E
0000000004007D00
0000000B00D7023F
0001770618D7023F
FF90E24BFF7CE028
FFC1E8A2FFB7E791
FFA3E56EFF86E139
FF9AE35CFFADE67F
D08037DE00000000
0E4849E8B0496435
0017000000C06DC0
08C00000F1FFC800
00000000000003B5
004C5A2000CA0000
000000090009F0B7
0000E3041809F0B7
FFD4BB71FFFDE836
FFBFA58EFFB59A9D
FFF3DD45FFE8D253
FFDEC762FFCAB080
0AFD400000000000
6D8000015EE20000
06EBC50000000000
000000040000005C
0000000E0068B728
000215091868B728
00AB516700F34F54
0064527B004C5381
007C527400C35061
00DB505A0094516E
0305CB0000007280
A15036003154C000
D64000001A0AA1ED
7787CFE5B0323788
94E2EAFC380B82B1
77AD0AD94C9CD080
9A9B2027459649BD
61A181B222C5138C
0000000000100012
0000000C00532415
0001A40718532415
00CE2D9000D60E95
00A0E97500B78B83
00C74D8C00BF6C87
00AFAA7E00A8CA7A
8DC6A53000000000
38180DA2C50EDB78
000F30853A462202
5FD8081A9C3F86A0
5C0EFF6D3560719C
AB5AC746401F86ED
0000000800001902
0000000C0043122C
0001BE071843122C
00AF65970090589F
00FD848400DE778C
00BF6B9300CE7190
00A05E9B00ED7E88
8001AAD3E0B00000
EC00000009162588
90803282442C0002
00ECE212E0285DF8
96FE036480E4D573
800067EE4E9E0D34
200000000002FD5D
0000000B006AAD84
00015306186AAD84
FF56DA83FF1DCE65
FF73E092FF90E5A0
FFE6F7CDFFADEBAF
FF3AD474FFC9F1BE
4377800000000000
D2EC56504342B788
27ADF0894C344098
0000676680003F54
00004AC00001A2D2
0000000000040000
0000000B00985023
0001770618985023
FFEA2702FF571A20
FFAB210FFF962013
FF6C1C1CFF811E17
FFD52506FFC0230B
5C80312000000000
F0A9880068E002A0
E14E0056300A7011
ED1C442F16AB0DB4
4004DBA0C1569313
004000000000117F
0000000C001448AE
0001B007181448AE
FF4BC094FF3ECA80
FF6CA7C7FF58B6A9
FF52BB9EFF45C58A
FF5FB1B3FF65ACBD
1B5A38000518F400
20166752842000B2
410ED91400244D2A
254B8007E5E86E0E
03DD8002C2C00208
000EC0061C2005E8
00008250AC3AC001
0000000900659EAA
0000DB0418659EAA
00444E4100190447
00617F3D00271D45
0053663F007EB039
0070973B00363543
6F00000000000000
02D9F589AC089764
538BA2E1000C5163
0000000004000000
0000000D00F6AD31
0001FC0818F6AD31
FF38EADDFFC4DCAD
FF8CE2C0FF00F0F0
FF70E5CAFF54E7D3
FF1CEDE6FFA8DFB7
44CE0084ECD40000
3F0076C0001AD800
4B5472DEEBA22AD0
CB95805AD6D6F620
200014D22B000378
0069D21F356DF2D0
3015C3AE03D61B34
080034C91B3E209F
0000000D008C045A
0001FF08188C045A
FF21790CFF245C06
FF1E9611FF1AC11A
FF20870FFF1DA414
FF236A09FF1BB317
3B9A0230B151D000
11600ADEF3200053
90E03B0417D00521
06FE209C07C6CC4B
8000450D78B33248
1F2352F00151A2B0
5001B37D203CED80
4005CC3A80D30003
0000000E00B62894
0002060918B62894
FF93ACECFFA4BAF4
FF305ABBFF839FE4
FF5175CBFF6283D3
FF4168C3FF7291DC
17C0F90009500FE0
2310000000000A78
03E252F2C111EAA6
F2A67E400001E5A8
000040AB3F77C43D
9586BD0A0B220026
B620C2DC4020C208
00110012BBC02672
0000000000000020
0000000D00CD916A
0001ED0818CD916A
FFBC5C8AFFE26625
FFCB6062FFC45E76
FFD3624EFFAD58B3
FFB55A9FFFDA6439
DD27601905886280
D91800002ED7B008
24047A50C05AF400
1E0000017D044F30
C3F42A02F976F602
390B92C129BCB9C5
0014D6375280017D
0000104C4006ED00
0000000C004AA9E4
00019207184AA9E4
FF7256D6FF191D98
FF322DAAFF3F35B3
FF2625A1FF4C3EBB
FF654ECDFF5946C4
0002240000006480
0018A00000016400
2A6E4400240EE000
F2CF545032FA2007
F9CA614FB1BA84BF
025270000089F1A2
000000000002EA71
0000000B007BFC4B
00016906187BFC4B
FFD0B84FFF9A8170
FFE2CA45FFF4DC3A
FF765D85FFAC9365
FF886F7AFFBEA65A
24934800049D0410
3001433139F10000
2D410E801C827090
280011E188000017
2350FE341408894F
0000010000000001
0000000F00AE22FA
0002450A18AE22FA
003BD8E40021E0FD
0070C8B100A4B87F
00BFB06500D9A84C
008AC0980056D0CA
0001468000003810
FFE2000009009000
400000DFD2A00001
4F40540001B98004
0D9950F9000000BE
35DD40003B3A5800
64FA01184E11803B
04EEAE023877A106
255F94C894802380
0000000000000010
0000000800D9BE01
0000B40318D9BE01
FFC16251FFCD5851
FF799D50FF918950
FF859350FFA97651
FFB56C51FF9D7F50
5000000000000000
790000A93D808B94
0009D10000006E83
0000000B00D97B61
00015F0618D97B61
0049EAAB0050D64A
004DDE710046F2D2
004CE284004AE698
004FDA5D0047EEBF
E3E0650000B14000
0B0A6001403F0000
013C8004A82F4C08
08017000DB093424
688D620750035407
000000004037646C
0000000B00CB6E37
0001780618CB6E37
FFD4E7DDFFD0FBE4
FFEB84BCFFEF70B5
FFE698C2FFD9D3D7
FFDDBFD0FFE2ACC9
C0CDBE8000004C10
A000000000000152
0192CD005B134ADB
6B808C5AC127EBF8
601DEA03B90C9BF6
008000000014DDCE
0000000D0067FBE5
0001E8081867FBE5
FFBA5A37FFA47D39
FFA77839FFB16938
FFAD6E38FFB46438
FFAA7338FFB75F37
A67FC00FE0000000
81ECB62496517DC1
CA4B58CE1E4384DA
D200570006AA3D19
130A61A273080002
1660C03780804AE8
608B2A41D7CF1F70
0000008015304AF6
00000008006AC887
0000B803186AC887
FFC04689FFD44A7D
FF8339AFFF462CD4
FF973DA2FFAB4196
FF6F35BBFF5A30C8
E000000000000000
000000C000000637
00800000011940F0
0000000C00FFF9ED
00018D0718FFF9ED
FFCD2C3FFFEF057C
FFDE195DFFB34A11
FFC43630FFE60F6D
FFD5234EFFBC4020
997600A07A800000
C38EA9B6800F7003
1AC0DB5029800033
00002CE05D56029A
0000000135780D40
EF1C000812402967
0000000000001009
0000000E00C24423
0002010918C24423
008160DE005E61D9
00DA5DEB00A55FE3
00C85EE8007060DC
00935FE100B75EE6
A495AA0017B11C00
019C9F48033C8018
5E26379B9963B598
8C40E2528486E1AC
407FFC3CC796594B
00C43840050A4AFE
995B82B05054B41A
000000004F6E1049
0000000000000001
0000000B00665BD0
0001620618665BD0
009EDAB400ADF2BD
008EC1AA0042487C
0051608500709198
007FA9A10061798F
045CB00EBBC00000
0000000050A00874
0DE012C05A000000
B38248DB000012A0
76C704A000A5AC68
000000020000001E
0000000B00E21048
00014F0618E21048
FFBA5ED1FFB809D1
FFBB7BD0FFBDD0D0
FFBCB4D0FFB925D1
FFB942D1FFBC97D0
488EC00008B6D000
520528C23FF10439
84D001D402431725
85B5100821191D12
C0000000000001BA
0000000000004030
0000000A0016056E
00010F051816056E
FF8ED943FFD7DBC9
FFBADA94FFABDA79
FFC8DBAEFF71D80E
FF80D829FF9DD95E
B140000000000000
77340000080A4BF2
80000000DE000021
0000001E100000BE
0000000000004000
0000000A004CCF10
00010F05184CCF10
00B1CE0B0034A79F
006AB860008DC335
009FC8200058B275
007BBD4A0046AD8A
6E8A7400027E5000
0002A8C002B7A800
000000000000018C
0D1670E7022D055E
0000000000004000
0000000C00F597A0
0001BA0718F597A0
FF87EA59FFA3E249
FF6BF368FF41FF80
FF95E651FF4FFB78
FF5DF770FF79EE61
5408008927300000
C52B9258007C5C19
347257E23A400FAB
DF53E7AA44A13D67
0A9760922262A66B
340A353828A3E260
0200AB000D455C0E
0000000E008764AD
00020509188764AD
FF7A8A82FF86C5D8
FF83B6C3FF7D9998
FF80A8ADFF715E42
FF746D57FF777B6D
7A006344C8000000
000E800A420B8623
C413100001320800
D89AB0549E6B0A42
FA01F97400096054
8800066B47800E8F
00037AC2C00004EE
008638D9000E1018
0000000000000010
0000000C00C82D67
0001A00718C82D67
FF455B8EFF16B7A8
FF397294FF68167A
FF22A0A1FF514487
FF2D899BFF5C2D81
0031740000000000
9D00000000062C80
633FF91349B96898
8C002A08B6B69999
940DCB4091F04A25
00318974C2D00623
000000008235F6C4
0000000A0046AE9E
000106051846AE9E
00683C8800CC7B4E
009A5B6B00573192
00AB66610078467F
0089517500BB7058
0039BC0000000000
1DB68000018D7000
0049DB3078839940
0000000000000000
0000000000000020
0000000900A7E944
0000C40418A7E944
008F306F00A30F74
007A51690029D653
0052945E0015F74E
003EB55900667264
9A10278000000000
F5C0000000072C54
0650001902785D82
0000000000000008
0000000A004DEC23
00011005184DEC23
00A6792700AF8323
00D1A91100D9B20C
00E2BC0800C0961A
00B78C1E00C89F15
00003C38000004E0
001F7A00000010E8
316A0000071A6C00
0000000000000000
0000000000008000
00000009001E0811
0000FB04181E0811
FF7DDE2AFF28888D
FF4CAD63FF40A171
FF65C546FF59B954
FF71D238FF34947F
0000DA000001CC00
C777E8B06B000000
0024542483B7DD4C
040DD0ED00000000
0000000C004A95F9
00018207184A95F9
007C3667007D1C6A
007A4F650074CF57
00779C5C00796962
0078825F0075B55A
C501006AF7300000
4100002AA33F850D
1000053000071B12
000000001D900003
0000000000000000
116D216A8DCABFA0
0000000000000002
0000000E00DD5274
00020D0918DD5274
00779B2F00555617
0091CF41006F8A29
0080AC350088BE3B
00667923005E671D
FD06904980005480
D40B430602BA37DA
00CC081002E9D706
004703DA07781880
D028D805927C96D4
19DC80CAB31042E4
66245756E6C9A650
86E41673603CC00B
0000000000001002
FFFFFFFFFFFFFFFF
