diff --git a/tests/cases/vectors/expected.hex b/tests/cases/vectors/expected.hex
index 95c8264..0c9998c 100644
--- a/tests/cases/vectors/expected.hex
+++ b/tests/cases/vectors/expected.hex
@@ -188,13 +188,13 @@ FD6384E9FE3B43A2FFCCBE51D0821FD94
 024C8515081E7E7780000000000000000
 09F905EF01EE3EC81D2D225F0C4233AC2
 0C91019D0570396A19A7A30BEA91F11CF
-07F8FC0F3E85FF4CD242100008000B629
+07F8FC0F3E85FF4CD242100028001B629
 04147D7100E3435714430008CC58EF1E7
 0133FDB93C05809B551FBED54FDBC02B2
 79AFFEDA38123C5618DB7D7F2E1DC11D7
 769782F53A2F871C5B5B020A6D93E27AC
 656408DBB074C86ADC0CA2F3CD3710C8B
-64248F55B93D05B25306B35248000F025
+64248F55B93D05B25306B35248001F025
 609295C03572838F40000000000000000
 63AE13CDBFC90732C0000000000000000
 77F71A58053B1052DA5A81252DADC15DF
@@ -212,7 +212,7 @@ FD6384E9FE3B43A2FFCCBE51D0821FD94
 74BF93803C7A899781E1225FE26A2E4DA
 7C25999F05338B5542109F2F6F7ACD7C3
 015518600330475C5F827B138E00EC635
-052C91E900CDC118098C3116A80009E8B
+052C91E900CDC118098C3116A80019E8B
 0A880D830B8FFF37DA6658242DC4DE1FC
 084B0D9C01CBCB4EDAC9F962205ACF0DC
 00000000000000001AEE9C184ED1C10FC
@@ -230,13 +230,13 @@ FD6384E9FE3B43A2FFCCBE51D0821FD94
 000000000000000000000000000000000
 000000000000000000000000000000000
 0000000000000000026E1CF9633DBB6A2
-025A7D8E849EB9B18F21FDF2C343E8000
-063273FA8259B3FA0FFFFBBFC2BF58000
-02107037B93539664FFFF7FF81AC38000
+025A7D8E849EB9B18F21FDF2C343E8001
+063273FA8259B3FA0FFFFBBFC2BF58001
+02107037B93539664FFFF7FF81AC38001
 02EB5D9D81AA6E0A433F351B8C5680D2E
 08DCD42B05372CA65E41D8DBED12207CE
-3FFFBFFF812520001DBE1D3DEF9670E8F
-3FFFBFFFB3D420001E8B81D022509014A
+3FFFBFFF812520005DBE1D3DEF9670E8F
+3FFFBFFFB3D420005E8B81D022509014A
 053F4EB30745B6A802725F46E430ED1BA
 019C52AFBFD30124C2305E776DFA80113
 7788F373367B4A0B80ECDE1E0D3BE09ED
@@ -262,7 +262,7 @@ FD6384E9FE3B43A2FFCCBE51D0821FD94
 27EBE5E70D24C1FC009FA06BC139D0F40
 2AFCE00508C7FB9BDFD47FC8CE3AFE9BA
 23B8ED163BF68386C3FEFC6385107B11C
-1FDDFCAF936F7B548FFFFDF6805338000
+1FDDFCAF936F7B548FFFFDF6805338001
 00000000000000000367D73B4DA2FE5C9
 0000000000000000038BD7286F52EE4CF
 00000000000000001F157B060FCCA081A
@@ -274,7 +274,7 @@ FD6384E9FE3B43A2FFCCBE51D0821FD94
 057FFD373CF1FE4D42217B7DEF7B4ECD0
 00000000000000001D7A198D80AA5B8EC
 069203FF0C1E034A9E5879658F53EC802
-00000000000000000FFFF793838F28000
+00000000000000000FFFF793838F28001
 0AFE058704B5041641F597676F11EE6D6
 08BF07ABBBE7038001513A15AFED00518
 00000000000000001EE4DC744DA13189E
@@ -290,7 +290,7 @@ FD6384E9FE3B43A2FFCCBE51D0821FD94
 7E9C8762012138E58298429DE0A26FE8B
 0FCD9143181FCE4B009E80D72D45BD7C9
 1E0390CD95CC0C4D1B883CAC29C15D4E7
-40003FFF9FFFFE4C197CDB118D324DB0F
+4000BFFF9FFFFE4C197CDB118D324DB0F
 3C72967490D188951734BABD2C418FB11
 2DAD141B8666425300000000000000000
 2AB184618183F4D040000000000000000
@@ -302,7 +302,7 @@ FD6384E9FE3B43A2FFCCBE51D0821FD94
 71CCA4C13E9BCEF680000000000000000
 6D54A59534F77E3F43B53C7404AED9D4F
 6D46886FB670F278038F5C6D40519F03D
-77B28FA08AAE4C91CFFFFE7CA1D098000
+77B28FA08AAE4C91CFFFFE7CA1D098001
 792981A5BC75C566C5B81689E30B8D99A
 0DD404320EE8C10E83F819C4CFF20EEA2
 22DF86BC8E56B80D85BCFE96E40C171C9
@@ -310,7 +310,7 @@ FD6384E9FE3B43A2FFCCBE51D0821FD94
 142468A53494EEE783DB46F3E16EB26E5
 0119608DBBA037F683BFC7E7A0ABD1B64
 05A4F8020B1F12C20460822D650F8D984
-1208F63618573B35CFFFED1DC7FFF8000
+1208F63618573B35CFFFED1DC7FFF8001
 22CE838A8AE8016CCA2DD7CD82B5DC352
 277589D68C6E42C70B297A1A209581609
 2E6872469099B33807DABC9000A93237A
@@ -318,7 +318,7 @@ FD6384E9FE3B43A2FFCCBE51D0821FD94
 292680903F8284679FE27F8C8DD4CF389
 1BAF8323BC160614DE213C4A0CFACC72B
 07470A42BA5F7946DD76BA38EF5B8DA92
-011E6EA50782EA9002DDF00008000BD04
+011E6EA50782EA9002DDF00028001BD04
 1096637A9068F15719567CFC0F40147B1
 10D9DC0E85393A689B9D7E70800EAEF0A
 1FD358DA91277B661BC87F93CF9F6F809
@@ -328,8 +328,8 @@ FD6384E9FE3B43A2FFCCBE51D0821FD94
 000000000000000000000000000000000
 00000000000000000052DBDCA05349828
 02D985068555C7FD1C8DFB144B1F9E6FF
-0ABD87B50BC041E785FAB00008000A638
-1B7BFD619663B39483D8700008000C3ED
+0ABD87B50BC041E785FAB00028001A638
+1B7BFD619663B39483D8700028001C3ED
 205DEF9F07C274885210BD6F6B862FF2D
 16F7643633583ABBD42239D92DF3EC23F
 0C3D6262B9ECFC79D7D9592AA1183BBFC
@@ -340,10 +340,10 @@ FD6384E9FE3B43A2FFCCBE51D0821FD94
 6ACCDB573DEDFAAF9B459DFC2E04321D9
 082CE77319B34521DAB981FE2B4741BE9
 26E16F121FFFFEED55E45066A8B7C852B
-29007CFE1129C128D1E31000080001D2D
+29007CFE1129C128D1E31000280011D2D
 2B3C8606BEC84C67963CA016A092E3AE7
-27E08C1F82E64993DBC1F000080008000
-0749204EB79319501FD2F0000E81F8000
+27E08C1F82E64993DBC1F000280018001
+0749204EB79319501FD2F0002E81F8001
 79C0AC25000213ACDE11F89301D26E505
 0A37A13F948BFE7B4062F8CCA5FFE1C2C
 0D059A6386C8349A84383DAFA05560443
@@ -364,10 +364,10 @@ FD6384E9FE3B43A2FFCCBE51D0821FD94
 00000000000000001D8E3B216B10803A5
 0CB67F3F0E00BD921CDC3F9FE04B224C6
 13E27E0F8C18FEFF9A5003E4CE91C7833
-11050F9B3E57D0BAD2CB9138680008000
+11050F9B3E57D0BAD2CB9138680018001
 1D10010C0E74AD4098C820392C76FDCB6
-1322EE783FFC31301EBFD0000A5688000
-1931F56D9834FFA88EFB50000FF9D8000
+1322EE783FFC31301EBFD0002A5688001
+1931F56D9834FFA88EFB50002FF9D8001
 1905DA73010035CD00000000000000000
 0E2A60CDBC3838D300000000000000000
 0D5B760F038F02DB40000000000000000
@@ -380,14 +380,14 @@ FD6384E9FE3B43A2FFCCBE51D0821FD94
 000000000000000006D6419F66AEC113B
 00000000000000000A7C6FFFE7FFF27DD
 77F6E1510322E7F100000000000000000
-7506DD59B452A00000000000000000000
+7506DD59B452A00040000000000000000
 05B950CE97016D6C4288E11C0D512F5F8
 7A15CAA9BBE42F741DFB20064F02508ED
 73505D3BB45205E01E645ECD40B86D690
 0D7257AE8D0D6FFD5E964043C039930C4
 7FFFE76701F1C3B0833F629124ECA2355
 0DDE6E5A051F72DDC33064068EF1E3E8A
-1D6C169FBFCFE00003A2233AA11D0CE39
+1D6C169FBFCFE00043A2233AA11D0CE39
 03585DADBFADEB0C05E1C1C344CFE0CF0
 104C4C318E0CF40EC62FC12E04B2E0B91
 0DA7CC3B04433125C9727DDC246BDF321
@@ -397,19 +397,19 @@ FD6384E9FE3B43A2FFCCBE51D0821FD94
 7359F7CA053CD0570296A0682C9022443
 6F6D91C38153D573807D43DF03D2D0C9D
 6962A1ADB6071D69039984A184B9A1BA0
-400040002456CDBB584EEFFFE399E7FFF
+4000C000A456CDBB584EEFFFE399E7FFF
 59669C80ACEBA90747784685217EAF866
 4A8C042BAB75B69904A363ACCBC74DFAD
 4D0F03F2397891409BB1FDF9884789DBF
-4E0500ABB1E2CC3EC6D71000080008000
+4E0500ABB1E2CC3EC6D71000280018001
 60C7177580168BB0D59A3725AE0A12978
 6E3F2A653A62CBBC152E1B2BEC5AD197F
-67BBFFF6A000371F9000124A4DC0E7FFF
-1F89C0002000134A100002E9CF3887FFF
+67BBFFF6A000771F9000324A4DC0E7FFF
+1F89C000A000534A100022E9CF3887FFF
 494A90E1A25982AFDBFFA8C3617A213FE
 529109FAB8BF3DDE42A2EA71229BD3BC9
 532C0CA030E8F9648324A820C36A41933
-000000000000000006B5E3652485E8000
+000000000000000006B5E3652485E8001
 000000000000000005ACBF0CADA5200F3
 000000000000000007E52F9E47FFF7FFF
 0000000000000000059421C24FE7A2532
@@ -518,7 +518,7 @@ FD6384E9FE3B43A2FFCCBE51D0821FD94
 0562028D88BC00BE1DA000DFEE1721066
 05D480680049FA0E5E6741A74F62A07F7
 0BC17D2207107DB95CF9A40E0C6D94661
-0E1001B908CDC5CC50001FBB2CF7D7FFF
+0E1001B908CDC5CC50003FBB2CF7D7FFF
 0AB70352823AC3B75E73489502EF12FE6
 06778283B8CAFAED1D478AE4608A42C66
 022002ED3F717F87C00AC6BB6F304E0A2
@@ -528,8 +528,8 @@ FD6384E9FE3B43A2FFCCBE51D0821FD94
 02B77F22B1E034381C84246A2038C28FF
 60B6FA0BAC4C8561D982E53ACBC5D11D8
 5D387E6FBCF744101A7D43DE8BED7F8A8
-D96706FE78ADCAEA3323F03F38000DE4C
-6C13191B3D1591AB50001000080004BD5
+D96706FE78ADCAEA3323F03F38001DE4C
+6C13191B3D1591AB50003000280014BD5
 70D69F5235334400132801CD0C2141C9B
 62C70853AB58F5BB150D62794F58D2FCA
 655B0BCF027943E75B1B045B63210E4F8
@@ -707,10 +707,10 @@ D96706FE78ADCAEA3323F03F38000DE4C
 7FE5FDE9BE06BE5ADF05E0208F3C9FFC4
 003F7CDF006FFE345E891FDB6EEFDF5F0
 024FF96F82F839A91AC67FD2085C205E2
-04648A4603FB8F18900013BCE80007FFF
+04648A4603FB8F18900033BCE80017FFF
 06258A0100E47EC8554F44D74B4A8077E
-17930E549454407D500010000800006C6
-24EB995099F80653D00010000800039A1
+17930E549454407D500030002800106C6
+24EB995099F80653D00030002800139A1
 296D0D710DA64BE31541839AECDDB23AF
 29601C23BFC6CDCD95BAE01D017D5D0B3
 2CF6ADC38E07CCD859429FDF004F1CCA7
@@ -723,9 +723,9 @@ D96706FE78ADCAEA3323F03F38000DE4C
 1FA45F5C90DB63D958D7E32E0C58502FF
 08505E103177AC9E196220FDE2736D672
 73ED5EC030D7FC3CDB403C4B4F775B3C5
-61EAC9EDAD47EBBF0FB5F73AA37FD8000
-45DD570B2C5A3A96CFFFF811A34CB8000
-5A815FD2BB55FDAC4FFFF37521A6D8000
+61EAC9EDAD47EBBF0FB5F73AA37FD8001
+45DD570B2C5A3A96CFFFF811A34CB8001
+5A815FD2BB55FDAC4FFFF37521A6D8001
 6DB27A0190251C8080000000000000000
 1075945B0F7A1712C0000000000000000
 18771EA6B62C408400000000000000000
@@ -733,24 +733,24 @@ D96706FE78ADCAEA3323F03F38000DE4C
 722D17CD35519585DFC3623BC0B1C2266
 6B29957507D9CB55DD6CC48CECB3F31C3
 7F58954C1AD50931DE8C25D5815EB294F
-1BF826BC9FFFC4D8500007514EC937FFF
-40003FFF9FFFC2800072283AC2AD7329A
+1BF826BC9FFFC4D8500027514EC937FFF
+4000BFFF9FFFC2800072283AC2AD7329A
 330202E18AFD3A9FD0882FFFE7FFF7FFF
 2B5F04D4070E0A4850604FFFE7FFF7FFF
 25C6F80B8676B24D9728CFFFE7FFF7C6E
 0F3F63B536E66CA0962E6FFFE708E7FFF
-00435375B92160000AEE2C33213363C15
-7298D13BBF21F45E1DC6AFFFEA22B8000
+00435375B92160004AEE2C33213363C15
+7298D13BBF21F45E1DC6AFFFEA22B8001
 3FFFA3871F8C7CF15E743E316B63786BF
-1177521E10D230DD87913000080008000
-2CB86F9491100C13C6E2700008000D76D
+1177521E10D230DD87913000280018001
+2CB86F9491100C13C6E2700028001D76D
 27EFFFE0BA31074B535E769AAD2ADD689
 27EA75CF8C77F3C7D57DF811CCF7AFA67
-19D7947A811C13DE911A900008000731B
+19D7947A811C13DE911A900028001731B
 0610049EB7E9FB7C5875A34C8DD6939F7
 77E6FDB9A3BE7B1C17C2E65AAE21B3187
-626418F5336FCD6010001B86886747FFF
-000000000000000010001BE4680006AA7
+626418F5336FCD6010003B86886747FFF
+000000000000000010003BE4680016AA7
 0000000000000000176DE88EAFF45FA09
 000000000000000018B62430E1D15E68F
 00000000000000001F79C002C4E45D7EC
@@ -767,11 +767,11 @@ D96706FE78ADCAEA3323F03F38000DE4C
 040EFAD70580F75A00000000000000000
 0353F99A3ECB7E4C00000000000000000
 7F67F7ECB83D7E121B29E094E8BF95201
-77E0E6D137FDF037900018C9480007FFF
+77E0E6D137FDF037900038C9480017FFF
 6FE7709D39133F8456A407140E47611E7
 626CFAD42D9C506394EC08310DC2D224A
-64E90C168256CE1050001728C8000363D
-642D8C4A365BB3A09141308D08000A4BD
+64E90C168256CE1050003728C8001363D
+642D8C4A365BB3A09141308D08001A4BD
 65A98F65BB62C25540000000000000000
 729D78E538E8FAEA40000000000000000
 607FEEE9AFD83C3980000000000000000
@@ -783,8 +783,8 @@ D96706FE78ADCAEA3323F03F38000DE4C
 00000000000000001CDB7EECE0C04E3B7
 00000000000000001D5B61C64E0002589
 00000000000000001C4384062D5286948
-000000000000000010001E5FE8EFB7FFF
-04867A2505EE36C3100005B5E2BFE7FFF
+000000000000000010003E5FE8EFB7FFF
+04867A2505EE36C3100025B5E2BFE7FFF
 0B626AF509C7E5A3DC42CD1560452F53D
 00000000000000001CD607DC6F0B80D52
 00000000000000001FA726230C7632541
@@ -792,9 +792,9 @@ D96706FE78ADCAEA3323F03F38000DE4C
 00000000000000001EA3A2738162E16B7
 00000000000000001F9E05F3A154154A8
 700377B324C4736F84A9252BA3F6DFCB8
-5E3A869520001C54C697607D42BBAB890
-706740002839D65C4FAE8A20E1A248000
-4E368C5CB628B1568FFFE0638186F8000
+5E3A869520005C54C697607D42BBAB890
+70674000A839D65C4FAE8A20E1A248001
+4E368C5CB628B1568FFFE0638186F8001
 56E5933A36CABEDA82FA36C30DAA03029
 5B1FF878B5372FA79E92BC7CED7B34DBA
 6A3AEE97BC20975E5E714209206AC1DFA
@@ -802,7 +802,7 @@ D96706FE78ADCAEA3323F03F38000DE4C
 75C304823E970747001CE19283C1F0125
 6D2C2A3EAD3D1FFFC05C1F5F6DF20134E
 7A722287034E105AC0500290AF8ED7FFF
-69D122F8323383E7D00008ED0C9497FFF
+69D122F8323383E7D00028ED0C9497FFF
 66EA212803E1B9DFDCD7E993CDD352F52
 7AAE077004A4B613DD096AA9A11370F4D
 77397399BD8D75481D7FE6F4C1BF3FCB6
@@ -834,13 +834,13 @@ D96706FE78ADCAEA3323F03F38000DE4C
 7E5C904A846944535D97BF980F393F512
 034A9097876F062E1AD37C2E0C651C8A1
 054D0B9C0622FCC6DA543B6B6C58DEDB0
-0BD6FF29034CF60F087DF0000FF378000
-0A92FCA8017C3DD18F8FB0000F8058000
-0A05F77906153BBACFFFF0000D1238000
+0BD6FF29034CF60F087DF0002FF378001
+0A92FCA8017C3DD18F8FB0002F8058001
+0A05F77906153BBACFFFF0002D1238001
 00000000000000001DE4B29EAF886BC2B
 00000000000000001E42F40A0ECE7C77D
 00000000000000001B68343D6DCAEBD93
-00000000000000000E90F000080008000
+00000000000000000E90F000280018001
 002600488029C0EC56B3D4D14C2ECD548
 02F7010D861380B457873573E057B0873
 07B27EC287EC7B005A817B02812CB3735
@@ -996,9 +996,9 @@ D96706FE78ADCAEA3323F03F38000DE4C
 7A907BBFBE12BFD39D64A072AE8AB0131
 08AA8DD60E3E10695BFD623BED5E4472F
 1BD8932F91E308535C54C3E7AE0630E52
-20A715EB06183E715B6BBE9BAFB6A8000
+20A715EB06183E715B6BBE9BAFB6A8001
 1EF9916CB5FDFBD89CD29EA840A6DD491
-07A416C3B8411B82CB72700009C598000
+07A416C3B8411B82CB72700029C598001
 6B8597F33401144F9C7815828CDA9E8AC
 5B5A9CADAAE33FDC98227A1FAB4380618
 516A9FC7A81EC2A2D869F889CE535E512
@@ -1082,7 +1082,7 @@ DDD58026764DBACBBAA3C13ADA63CFDE9
 0F77C7BE3FBEEB749FDF3E756F19707A6
 00000000000000001FA100DC6FC8509CA
 00000000000000000045FFC6E1BA5FFB9
-7866DEAC37382000001CA2A8603153798
+7866DEAC37382000401CA2A8603153798
 6927DAB3A928A617C0B9A339EFBC71D2B
 3FFFE4C7B0E76EB943DA243E2516816FA
 5FF0446884DAEE184504255A4336F2928
@@ -1179,69 +1179,69 @@ DDD58026764DBACBBAA3C13ADA63CFDE9
 06E10BFFBDFCFDA78126A202814E8FBC4
 7A738660B577402740A0E12C4F81FF3C8
 083E8EDC9FFFDE6A43C0640687DDD7CA9
-18027B1E1FFFE1D28A790FFFE7FFF8000
-14FE3FFF9DBFE0000FFFEFFFE7FFF8000
+18027B1E1FFFE1D28A790FFFE7FFF8001
+14FE3FFF9DBFE0004FFFEFFFE7FFF8001
 6511BFFF9A87FEC00FFFEFFFE7FFFFE80
 73353FFF9EFFFBE04FFFEFFFE7FFFFEA2
 48203FFF9FFFFB47CFFFEFFFE7FFFFE9E
-40003FFF9F83D478CCEBEFFFE7FFF7FFF
-40003FFF9FFFE00F0FFFEFFFE7FFF8000
-2608148FA0001D8444E74FFFE80007FFF
-03E07D0420002313C0FD0093080008000
-3FFFC0002000236046F7F000080008000
-3FFFC0002000083015533000080000140
-3FFFC000200005505A98F000080000162
-3FFFC000200004B7D323300008000015E
-000000000000000010001000080007FFF
-3FFFFECD2000270F50001000080008000
-3FFFC00020001FFFD0001000080007FFF
-3FFFE0C12467200010001000080008000
-3FFFC000200023605A95F000080008000
-3FFFC0002000083013233000080000140
-3FFFDFA7200005505A9AF000080000162
-3FFFC000200004B7D323300008000015E
-37B0400020001DE8D0001000080007FFF
-37E743B123A5697ED0001000080008000
-3FFFC00000385FFFC0000000000000000
-5E2CFBB403DEA0001C3330000FF208000
-6E085C6CBFF821B04FFFF0000FEA08000
+4000BFFF9F83D478CCEBEFFFE7FFF7FFF
+4000BFFF9FFFE00F0FFFEFFFE7FFF8001
+2608148FA0005D8444E74FFFE80017FFF
+03E07D0420006313C0FD0093080018001
+3FFFC000A000636046F7F000280018001
+3FFFC000A000483015533000280010140
+3FFFC000A00045505A98F000280010162
+3FFFC000A00044B7D323300028001015E
+000000000000000010003000280017FFF
+3FFFFECD2000670F50003000280018001
+3FFFC000A0005FFFD0003000280017FFF
+3FFFE0C12467200050003000280018001
+3FFFC000A00063605A95F000280018001
+3FFFC000A000483013233000280010140
+3FFFDFA7200045505A9AF000280010162
+3FFFC000A00044B7D323300028001015E
+37B04000A0005DE8D0003000280017FFF
+37E743B123A5697ED0003000280018001
+3FFFC00080385FFFC0000000000000000
+5E2CFBB403DEA0005C3330002FF208001
+6E085C6CBFF821B04FFFF0002FEA08001
 007870003F183EB01EE617A12F9000A20
 7CC45EC8BF503F585F8717652006000A1
 7FC4712000003FFFC0CD1C2500000FFFF
 7EC010403D4858BF9F5D045E0F866636F
 7F9401E0041C68779FDC001F007B19D18
 01448F84016F9FFFDF7E24050EEE47FFF
-014880443E11E0001FDB2045008248000
-7F515DAC82E061E84EFA17FFAFEA28000
+014880443E11E0005FDB2045008248001
+7F515DAC82E061E84EFA17FFAFEA28001
 000000000000000000B35BDF003610300
 00000000000000001FFF57C62006100A1
 000000000000000000C03C0200001FFFF
 7EC090403D4898BF9F5D245E0F867636F
 7F9481E0041CA8779FDC401F007B29D19
 01448F84016F1FFFDF7E24050EEE27FFF
-014800443E1120001FDB0045008218000
-7F4FDDAC82DFE1E84EF9B7FEEFE9E8000
+014800443E1120005FDB0045008218001
+7F4FDDAC82DFE1E84EF9B7FEEFE9E8001
 7FC370843F17FEB000B2DBDF0035F0300
 7CE3DE6CBF4FFF585FFEF7C62005F00A1
 7FC3F1203FFFFFFFC0BFFC020FFFFFFFF
 7EBF90403D4818BF80000000000000000
 7F9381E0041BE8778081FBFB007999C91
 11BB8E201824DEC483D2E075054AC7FFF
-20FBFFA4194F21CE4FFFEAFFC7FFF8000
-21603FFF9454E0000FFFED66E7FFF8000
+20FBFFA4194F21CE4FFFEAFFC7FFF8001
+21603FFF9454E0004FFFED66E7FFF8001
 3B93EE201153BE3C4FFFEFFFE7FFFFEE7
 388BE0E49293BC948FFFEFFFE7FFFFF09
 3B37EEFC12D3BD040FFFEFFFE7FFFFF05
-40003FFF9618D5DA8CEBEFFFE7FFF7FFF
-40003FFF9A89E170CFFFEFFFE7FFF8000
-2608148FA2B39EBBC4E74FFFE80007FFF
-03E07D042584E20B00FD0093097E28000
-3FFFC00026DB61FE86F7F000080008000
-45E8F49C2BAC8433D55330000800000D9
-42D4E49CACEC828C1A98F0000800000FB
-45F8F35C2D2C82FB932330000800000F7
-37B04000289F5C86D0001000080007FFF
-37E743B12D10681D10001000080008000
+4000BFFF9618D5DA8CEBEFFFE7FFF7FFF
+4000BFFF9A89E170CFFFEFFFE7FFF8001
+2608148FA2B39EBBC4E74FFFE80017FFF
+03E07D042584E20B00FD0093097E28001
+3FFFC000A6DB61FE86F7F000280018001
+45E8F49C2BAC8433D55330002800100D9
+42D4E49CACEC828C1A98F0002800100FB
+45F8F35C2D2C82FB932330002800100F7
+37B04000A89F5C86D0003000280017FFF
+37E743B12D10681D10003000280018001
 531CFD58BA5E3D345596222BA101131BC
 57347DC63901BD85994161E9802F30218
 753E63250B9DF4C9DCBADF82CEBC5180C
@@ -1253,7 +1253,7 @@ DDD58026764DBACBBAA3C13ADA63CFDE9
 0C8BFFCB394AC9529C69FCEF4F860F037
 062F0B748A8B8A1C5D4CFDDFA0875E40F
 0BD2FFB18CA3ED245D613A52EEF6CB974
-19D174659116AC168FFFFB2AE75BD8000
+19D174659116AC168FFFFB2AE75BD8001
 2C755FD190B235F9835876D9217F4C59B
 296C5E0A8C3AC61205BDD5AB41726D76D
 285DE9250943FFDB4719F80B21D4AE673
@@ -1263,13 +1263,13 @@ DDD58026764DBACBBAA3C13ADA63CFDE9
 02526D95B35D28469EEFD88D4FC93C6F3
 702DE2F2AF033541DBFCDA8BED0A31985
 5B74E2AD3618787B59C6BC208D09EEBF1
-4E30D292233EF80C976299722800049DA
+4E30D292233EF80C976299722800149DA
 440BE3ADAAFD7AC016FD02CD8CA0F13AF
 53F0EE26B56FBA5B96E4819E8CBA3D7D4
 583E6EC9BB4D79B3D66420A60C6AFD87C
 5AAE6EC6B7A77F43D79F1DC9EBF86F59B
-7296FAB18255FF0EDA5EB00008000C805
-7BBC80ED831FC9E29B101000080008B74
+7296FAB18255FF0EDA5EB00028001C805
+7BBC80ED831FC9E29B101000280018B74
 7FDA8C39037F8A70159C98FCCEF37E297
 7C62186CB8260C2256FD39336E2B2CC24
 76808FB137A93855D9137A5F0FD59005A
@@ -1404,7 +1404,7 @@ DDD58026764DBACBBAA3C13ADA63CFDE9
 1F035B0D3C9064F25F45A03FAADD01B6C
 0A64E0DE3E9C2DCC1DE7417AACF2517F9
 7910DDFD3F3FFBC99E2B41B38047BF56A
-79EE5B59BFBE3E3190001D0BA006B7FFF
+79EE5B59BFBE3E3190003D0BA006B7FFF
 7E526C8F8337BB26101B0C34873197FFF
 1373FA5899630326837C099140AD743FF
 1F8586CD14C088434308EC0F80AF53AB0
@@ -1424,7 +1424,7 @@ DDD58026764DBACBBAA3C13ADA63CFDE9
 0BAD7891096D382D4777E2D82413DEAF5
 07D371C282007658092E40A602FA5DC40
 146765838D35A7DB46791D7C4ED68DA30
-18B6D8E38AD131C38FFFFDEDAE7DB8000
+18B6D8E38AD131C38FFFFDEDAE7DB8001
 21BEDF2B8FC13F669FB19750AF820BAFD
 2B74E5E78D51824B5D1DF7BFEC8CEF1E2
 2794FDFA850C0D201C35F92EECD4C101C
@@ -1437,10 +1437,10 @@ DDD58026764DBACBBAA3C13ADA63CFDE9
 1BEAA7BD01DECD0DC0000000000000000
 16A0A2FB89C4C10C40000000000000000
 1CD30BE38F28F3FEC0161BC08FF7F9167
-1AEEFD3886CF3CC48ED016C420C0F8000
-242AF5E290378354CFFFF0000C9AB8000
+1AEEFD3886CF3CC48ED016C420C0F8001
+242AF5E290378354CFFFF0002C9AB8001
 2A4405E10923D3E09D2212ECADF0FC7D0
-400033961FFFDABEDD04F4E98FDBC0F59
+4000B3961FFFDABEDD04F4E98FDBC0F59
 362EAA7E940DC5269F5B97A641CADD42F
 2312A710B7C087719FF2FBA5824DDF670
 1700206ABFF5C4ACC410BC3D834BCCEA2
@@ -1451,7 +1451,7 @@ DDD58026764DBACBBAA3C13ADA63CFDE9
 6D180E383AD000FBC0000000000000000
 72540E5106C1FA03C0000000000000000
 7BE87F1B05C5BD9DDC2D4393AB3B65A24
-05A27BE083667F5450001A570800061C3
+05A27BE083667F5450003A570800161C3
 009C032C35E7087C57B2880D2C0AD197F
 000000000000000000000000000000000
 0000000000000000192362F120C38F15D
