00000018
00000015
00000003
00000000
00000018
00000000
00000000
