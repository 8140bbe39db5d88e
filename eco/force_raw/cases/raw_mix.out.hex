0000000600F9D13E
0000000402F9D13E
FFCE5EEA00CE5EEA
7E9F97DDF9CAFF3E
BFFFDFF7FEBAFFCF
FF7F79F7F53F3DEA
DF7FF7DFA4FFFF9F
0000000200000000
0000000001000000
00000000C8AD79EB
0000000500BC23D4
0000850312BC23D4
CBC6C5AF4564163B
454A400E6064AC80
CB111A063DC8C080
0000000000000010
0000001100E1628B
0000000C07E1628B
913766975B98862B
5DA7737126D0C12C
CC9914B751C61CE1
00000000E61CA0F2
D0CB9A335405B408
5B088340435656CA
664014640A4A6845
6482381988B55729
C4B4D14E4D184A25
55E771A6BB5E8F16
D0410C46808ECD51
5A5B19A42C93B472
28D920348B1592C9
59B199517651EC69
ED2D8A82926903A8
CCC194C2966578BC
0000000D00CDFCFD
0002150916CDFCFD
FF98D20DFF867C09
FF7A4206FF92B50C
FF805F07FF8C980A
6376000930EF14E0
2898CB8E815505C8
CC80147D57EEC000
11D398F700E46C24
0051A0A204EAD0E4
38E42D14E5032D80
8000B51002219520
E80009988884801A
000000000010C707
0000000C0065ADEA
0001A0071865ADEA
FF7938B5FF6C0630
FF7E4CEAFF762E9A
FF6F104BFF711A65
FF7B42CFFF742480
20008001F4000000
BD1A23E021A1005C
748D02924195F096
80026C92F20012FE
9C2CC00132718125
80002C423A0001A8
0000000080E60003
00000011005AF6FF
0000000C085AF6FF
00D668C057EBF395
FFE41B215C2DCDB6
29FD6D49278C20A4
C715C1708D355192
039EF354E4019408
A93D52A885B79B7B
801545DB15E9E87D
5F5B8E22BFBDB6BA
D1589BB4A1830AC6
A0775B385E142B54
E58B20E96A8A6B17
C1498F1C1EC3F0BA
880EF4125A6CFC60
B869C6CFDBBEFDB1
66E7D487B8A255F8
FF7080E2BCC92E7F
0000001000293230
0000000C06293230
77DE8C3A4312FDFE
EAF2C0200FA56607
BE07F561ECC7C738
954A91D0A46D2008
6D4213226DD36988
825028880540A2D7
CA1D55D142B14A58
CC0CB15D640068A8
602091A8AA88714A
84190D4603922941
0835054CA0961980
369B0C7516605684
A65D263ACD8E4948
116802C2A5295580
22A20329A16A08D6
0000018100936293
0000008000936293
894F8F872922320F
991277CA3343A613
CAE28481CAE28481
53770FA13343A613
894F8F87743B524D
2922320F2922320F
CAE28481743B524D
EE87368EBD20BD9B
53770FA1CAE28481
53770FA1991277CA
743B524DEE87368E
BD20BD9B2922320F
BD20BD9BCAE28481
894F8F87991277CA
BD20BD9B53770FA1
EE87368E3343A613
991277CABD20BD9B
BD20BD9B991277CA
991277CA991277CA
2922320F53770FA1
CAE28481EE87368E
CAE28481BD20BD9B
3343A61353770FA1
2922320F53770FA1
CAE2848153770FA1
3343A61353770FA1
EE87368EBD20BD9B
EE87368E743B524D
53770FA153770FA1
2922320F991277CA
894F8F87743B524D
EE87368E894F8F87
3343A61353770FA1
CAE28481BD20BD9B
BD20BD9BBD20BD9B
2922320F991277CA
CAE284813343A613
BD20BD9B991277CA
894F8F87CAE28481
CAE28481743B524D
991277CA743B524D
894F8F87894F8F87
3343A613BD20BD9B
3343A6133343A613
EE87368E743B524D
743B524D3343A613
894F8F87CAE28481
894F8F87894F8F87
53770FA1BD20BD9B
CAE2848153770FA1
CAE2848153770FA1
CAE2848153770FA1
EE87368E2922320F
743B524D894F8F87
894F8F872922320F
991277CA3343A613
894F8F873343A613
3343A6132922320F
743B524DBD20BD9B
743B524D991277CA
53770FA1894F8F87
991277CA2922320F
EE87368ECAE28481
CAE284813343A613
3343A613CAE28481
991277CA991277CA
2922320FEE87368E
53770FA1894F8F87
CAE284813343A613
743B524D3343A613
743B524D2922320F
991277CA53770FA1
991277CA743B524D
743B524D743B524D
2922320F991277CA
2922320F894F8F87
CAE284813343A613
743B524D743B524D
CAE28481894F8F87
894F8F87CAE28481
CAE28481991277CA
BD20BD9BCAE28481
3343A613CAE28481
BD20BD9BCAE28481
BD20BD9B53770FA1
3343A61353770FA1
894F8F87CAE28481
CAE28481894F8F87
743B524DCAE28481
53770FA1894F8F87
CAE284813343A613
894F8F87743B524D
53770FA1894F8F87
CAE284812922320F
743B524D894F8F87
743B524D2922320F
894F8F87991277CA
743B524D894F8F87
991277CA743B524D
CAE284813343A613
3343A613BD20BD9B
743B524D53770FA1
991277CA991277CA
EE87368EEE87368E
EE87368E3343A613
BD20BD9B2922320F
3343A613991277CA
991277CA991277CA
53770FA1991277CA
743B524D53770FA1
2922320F2922320F
3343A613894F8F87
894F8F87991277CA
EE87368E991277CA
BD20BD9B991277CA
2922320FEE87368E
3343A613894F8F87
53770FA153770FA1
53770FA13343A613
743B524D3343A613
3343A613EE87368E
894F8F872922320F
EE87368E894F8F87
3343A613EE87368E
3343A613CAE28481
2922320F743B524D
743B524DBD20BD9B
991277CAEE87368E
000000100096DA7E
0000000C0596DA7E
7B2BB97A910A2B1C
345F3881B0E5E891
00000000EA84DC4F
352068A088211048
1A70048B61849C50
40100341270208A5
3203702508711083
A46CC29984C29941
31229A24105424C2
206292340B848898
1B8D871B64B81371
8CB48080465C6917
251140A200499210
CB29C4D38D06CC62
09B12221181265A0
0000000900E50D6A
0001200515E50D6A
FF42CD88FF51EB60
FF4ADC74FF33AFB1
00000000FF3ABE9D
227D7001F4000000
8606596A032A0600
00003508C4C0C738
00EF01B801E00000
0000000081390000
0000000200FFFFFF
0000000001FFFFFF
00000000F971501C
000001810015EB6B
000000800015EB6B
CDD74BBB3264A680
6E2F7B0EF788F894
8C3266ECF733E705
2F99C1400B6839AF
D350BAA89DC8A547
A542CDE8CFAE77E2
030BC378CA208C01
B01EF8DF918F66C7
BBDBBCB11ED5295F
8173359766478288
EB3AB6D09BFF77E9
3ABF8474CB515372
05834CF7DD565DEE
BC4A2D7C4F8CACD8
AAD78A52F8D06EA3
63DD9A648B96A95F
01E4B642667073FA
2853E28C1BB15D5E
BBA5B316133124AC
61F10141A1BB94EC
37333ED3B1230E0B
1EDDA34AFADF0DF6
DB3829980007720D
C8A6564DEB657211
7548BDE485443146
22051AA4216155E4
B16D9CC2B076E458
64398B64F6EDBB9C
2F69EBE45EFD7011
48DA71D26830BB9C
8747E40A92661936
E4C60A620102034E
0049DEF3C4F4309B
33B8D5AAD0416094
C701CDA1D3662E7F
AA6BA3104C77516E
E395B49CBB8E41AE
E396531C219DADDF
D0344D6AF79E4A2D
ADDA49D68418E27B
00931A9DAD15B2DF
241B6E8180DAD487
423B49362AD245A5
BF0015B7CDB08CB4
EAA6E231123F96F7
88C3AF1D75EA0F43
18584D7B64FB9564
B81558F7714B894C
D48B14A2BBB3E043
8372C97966177CEB
B2C3968A521DACC9
19464CC1F1A2ACFA
8AFACFB3EFFC124B
44C7B5FEC58637AF
C2C894BB0F8AB86C
7C30E7F26895193D
387C85D135C176F9
5B2311F0EBE635FC
F4EA61C391CBB08A
5EA9F975C01EE7CE
516C2797AA755D4E
87AA406DCD08C0EC
660670D3726DF339
0613BB2A40682D7B
5C7203F89585E225
22E59DA711F0F67B
39A5334F3F4D2AE5
2F70497683492686
8F6AE35184B351D5
882D3C072E44E522
C30027EEA0E3C730
618B4B9E5A494BC3
F84212677E79B2AF
AE516422A7BFE591
0C63DA8E73D2F3FD
860590DB8292D716
325CA08228C2AD47
4AEBF54A461DAAD6
12401367BE570EDC
FBCFE3FD38BEDD61
ADE53ED27C369CCF
AA8F1E7359799559
972DEDED535CF20C
F98EDCBA7B52F6AC
3BB46B12CBE489BB
E55EA77EDEC36F88
8E29DE55B63D93D0
7365645C0150CC82
84141DC1C7F4B221
1FBE9594EBA170D7
321B37254BB7EE90
D0B4832CE7BAC9A6
FF0467BA379823AF
52E278D5F792E38E
135C56D9E5B027B6
C1E581D5809D3298
CE0CA6A1B0FB165D
9F652D1C5E889C13
DE5DDC5A379159D1
B5DC344162D098B1
F3A7CB50166B8EEB
62C8CB0FA396C112
9C6441BC329ED8A6
3181E5D07628E816
256993E7945F668C
CCC3674DBF7F1337
378692015F3AB45F
FDAE7E0CF3CE5074
088252A0C188CB68
0A837B9441517AE0
EFE5D70A57991AA9
A9703F905502D91E
92A81EA3895F0E1A
A85A272368106FF9
CEBF6071E31AB896
AC66E16D1B1292A5
0009E77225465E4D
FF0AB02DC9DBEA05
5228F3B04B417534
730A448E42976E46
54D5419E71BD1566
B0CC5C7766E54198
EA3E3187C861619A
945ECC482215E1B3
E472CC5FEC91EE3E
5A84551A9523FE12
4248A19BB001A606
9440140490907549
0000000B002C25A3
00000008032C25A3
328EA0274C099D28
00000000A4D6C189
290482589A204214
8645586589A61A08
561A9A46A9181A4A
40A6690512482221
5684419A12A05465
A549996966809055
14262A6080948220
AA8554019919645A
000000060018838F
000000040218838F
74E9A5D91E665BAC
CB9FF710ADD4F852
26A5C878A5AAF212
78E2001E6A23965B
DA90CAD90A136635
0000000800196F56
0001280513196F56
003E604700619CD6
0000000000507E8E
9C18E062CA07A000
FC028237C000052D
43776E00B18586E7
786E997C9F0BF6FB
000000800002C544
0000000B00DCACD6
0000000804DCACD6
68EBDE4FA65EF59E
9A1605D5DB497FCE
AD5F2AA4A47E2040
C68762F70896A65D
A67DC8F5C2F89B5E
B7759411D08F2A3C
33953ACA12798753
BE532DFAF627E44B
4FFB1A3C4BC3CD71
A3C1AABA2C8D4CCA
0000000A00D34B51
0001470615D34B51
83F9E539BE51E923
ABC4140639D85992
00000000B2DB451A
6A4A662000000000
119EA86000034037
B00EE80009AF3000
01A52C0102A512D1
0179AE35301013A0
0000000000000040
0000000800A4934E
0001350514A4934E
FFAD6591FF2405AB
FFF29584FF69359E
DD90591B10000000
02A8C005BCD08696
3052A2269DF9B080
E40598E8B39EC40C
001000007F056C29
0000000400D7D340
0000530212D7D340
004A34B0006FD80F
C029013A23B68000
0000000000040012
0000000D0068E452
0001DC081768E452
0051974700B435FE
008C5CB5003DAB22
0065846B00787090
0000000000A049D9
425900080C000000
9574B47EF5C04600
0025B23DFB50A8DB
6B1F59F375325422
8C0000C5D80B2028
C58C402B73C43AC1
B980764E6DD03EF6
00000000090EB16D
0000000C00A81DAE
0001820718A81DAE
DCB40A2B4D666CF9
3EFCFA2809D946C0
10EC2DF55B57B276
760AE9064AE9DB07
D4754081D4000000
1531400000009D50
82E00004D21E01C0
5156400384134D2C
04ECC2BE71AF9001
0000000646D5FBF9
0000000000000002
000000070011E1E7
0000E9041311E1E7
FD10E1B4A9A550DE
00000000E8AF5049
285BFD600005D000
88206403700038F0
2A97BF5ADA043177
0000010000403607
0000018100D49ED8
0000008000D49ED8
598C05925CA511B9
D758D1ECF0444AA1
F336082240F9EF7A
6BA21CFA6BA21CFA
0FAF85B3027C7D3D
6318FCCD5CA511B9
598C059252489112
31392A30E424936C
E424936C027C7D3D
F336082252489112
0FAF85B3E4A8FEF8
DBC9AAA4F3360822
5CA511B931392A30
40F9EF7A0FAF85B3
52489112F3360822
6318FCCD0FAF85B3
31392A30D758D1EC
917EADEB598C0592
F3360822F3360822
52489112D758D1EC
E4A8FEF8F0444AA1
027C7D3DE424936C
598C059231392A30
40F9EF7A40F9EF7A
5CA511B9E4A8FEF8
5CA511B952489112
027C7D3DD758D1EC
D758D1EC6BA21CFA
598C0592D758D1EC
DBC9AAA4F3360822
6318FCCD5CA511B9
0FAF85B36318FCCD
31392A306BA21CFA
E424936CE424936C
6318FCCDE424936C
917EADEBD758D1EC
31392A30F0444AA1
D758D1EC0FAF85B3
6BA21CFAE424936C
E4A8FEF8E424936C
917EADEBD758D1EC
027C7D3DE424936C
0FAF85B35CA511B9
F0444AA1917EADEB
F0444AA1027C7D3D
DBC9AAA45CA511B9
31392A3052489112
F3360822598C0592
52489112F3360822
40F9EF7A6318FCCD
31392A3031392A30
598C059231392A30
0FAF85B331392A30
31392A30917EADEB
6BA21CFA52489112
524891126318FCCD
F0444AA1E4A8FEF8
6BA21CFA40F9EF7A
6BA21CFA40F9EF7A
598C05926318FCCD
6BA21CFA5CA511B9
F0444AA10FAF85B3
31392A30E4A8FEF8
598C0592E4A8FEF8
DBC9AAA4DBC9AAA4
D758D1EC917EADEB
F0444AA1D758D1EC
31392A300FAF85B3
31392A30027C7D3D
027C7D3D5CA511B9
DBC9AAA4D758D1EC
F336082252489112
598C0592F3360822
DBC9AAA46BA21CFA
52489112DBC9AAA4
E424936CDBC9AAA4
6BA21CFA40F9EF7A
31392A30598C0592
52489112598C0592
31392A30027C7D3D
5CA511B9E4A8FEF8
6BA21CFAE4A8FEF8
0FAF85B340F9EF7A
6318FCCDF3360822
0FAF85B3D758D1EC
31392A305CA511B9
40F9EF7A6BA21CFA
31392A3040F9EF7A
D758D1EC6318FCCD
DBC9AAA4DBC9AAA4
F3360822E424936C
31392A3040F9EF7A
598C059252489112
31392A30E4A8FEF8
D758D1ECE4A8FEF8
5CA511B931392A30
F0444AA1F3360822
027C7D3D52489112
E4A8FEF8027C7D3D
6318FCCD52489112
6BA21CFA0FAF85B3
40F9EF7ADBC9AAA4
40F9EF7A52489112
027C7D3D6318FCCD
E4A8FEF8F0444AA1
E4A8FEF8E424936C
F336082231392A30
DBC9AAA4E4A8FEF8
31392A30F3360822
6BA21CFAE4A8FEF8
F3360822E424936C
6BA21CFA40F9EF7A
40F9EF7A6318FCCD
E4A8FEF86BA21CFA
DBC9AAA4DBC9AAA4
027C7D3D40F9EF7A
0FAF85B30FAF85B3
E4A8FEF86318FCCD
6BA21CFA5CA511B9
6318FCCD598C0592
0FAF85B36318FCCD
F336082240F9EF7A
52489112917EADEB
D758D1EC598C0592
5CA511B9E424936C
D758D1EC027C7D3D
6BA21CFA598C0592
917EADEBDBC9AAA4
FFFFFFFFFFFFFFFF
