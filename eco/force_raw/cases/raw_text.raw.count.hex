00000028
00000028
00000000
00000000
00000028
00000000
00000000
