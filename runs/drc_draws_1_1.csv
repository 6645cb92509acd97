time_utc,seed,event,windows,new,threshold,union,union_with_running
2026-12-25T01:51:12Z,35,started,,,,462,462
2026-12-25T01:51:12Z,36,started,,,,462,462
2026-12-25T01:51:12Z,37,started,,,,462,462
2026-12-25T01:55:16Z,35,stopped,126,3,7,462,462
2026-12-25T01:55:23Z,36,stopped,126,5,7,462,462
2026-12-25T01:55:27Z,37,stopped,126,5,7,462,462
2026-12-25T01:55:27Z,38,started,,,,462,462
2026-12-25T01:55:27Z,39,started,,,,462,462
2026-12-25T01:55:27Z,40,started,,,,462,462
2026-12-25T01:57:10Z,38,started,,,,462,462
2026-12-25T01:57:10Z,39,started,,,,462,462
2026-12-25T01:57:10Z,40,started,,,,462,462
2026-12-25T01:57:10Z,41,started,,,,462,462
2026-12-25T01:57:10Z,42,started,,,,462,462
2026-12-25T01:57:10Z,43,started,,,,462,462
2026-12-25T02:01:21Z,40,stopped,126,5,7,462,462
2026-12-25T02:01:29Z,41,stopped,126,3,7,462,462
2026-12-25T02:01:34Z,42,stopped,126,1,7,462,462
2026-12-25T02:01:41Z,43,stopped,126,5,7,462,462
2026-12-25T02:01:41Z,44,started,,,,462,462
2026-12-25T02:01:41Z,45,started,,,,462,462
2026-12-25T02:01:41Z,46,started,,,,462,462
2026-12-25T02:01:41Z,47,started,,,,462,462
2026-12-25T02:02:02Z,38,stopped,126,4,7,462,462
2026-12-25T02:02:06Z,39,kept,126,5,5,462,467
2026-12-25T02:02:06Z,48,started,,,,462,467
2026-12-25T02:02:06Z,49,started,,,,462,467
2026-12-25T02:05:29Z,44,stopped,126,3,5,462,467
2026-12-25T02:05:34Z,45,kept,126,5,5,462,472
2026-12-25T02:05:42Z,46,stopped,126,2,5,462,472
2026-12-25T02:05:50Z,47,stopped,126,4,5,462,472
2026-12-25T02:05:50Z,50,started,,,,462,472
2026-12-25T02:05:50Z,51,started,,,,462,472
2026-12-25T02:05:50Z,52,started,,,,462,472
2026-12-25T02:05:50Z,53,started,,,,462,472
2026-12-25T02:06:13Z,48,kept,126,5,5,462,477
2026-12-25T02:06:26Z,49,stopped,126,2,5,462,477
2026-12-25T02:06:26Z,54,started,,,,462,477
2026-12-25T02:06:26Z,55,started,,,,462,477
2026-12-25T02:09:47Z,50,kept,126,6,5,462,483
2026-12-25T02:09:52Z,51,kept,126,4,4,462,487
2026-12-25T02:10:04Z,52,stopped,126,2,4,462,487
2026-12-25T02:10:16Z,53,kept,126,5,5,462,492
2026-12-25T02:10:21Z,54,kept,126,6,4,462,498
2026-12-25T02:10:30Z,55,stopped,126,0,3,462,498
2026-12-25T02:27:59Z,39,adopted,126,,,462,467
2026-12-25T02:28:07Z,45,adopted,126,,,462,472
2026-12-25T02:28:15Z,48,adopted,126,,,462,477
2026-12-25T02:28:23Z,50,adopted,126,,,462,483
2026-12-25T02:28:31Z,51,adopted,126,,,462,487
2026-12-25T02:28:41Z,53,adopted,126,,,462,492
2026-12-25T02:28:50Z,54,adopted,126,,,462,498
2026-12-25T02:28:50Z,56,started,,,,462,498
2026-12-25T02:28:50Z,57,started,,,,462,498
2026-12-25T02:33:48Z,56,stopped,126,2,7,462,498
2026-12-25T02:33:55Z,57,stopped,126,1,7,462,498
2026-12-25T02:33:55Z,58,started,,,,462,498
2026-12-25T02:33:55Z,59,started,,,,462,498
2026-12-25T02:37:48Z,59,stopped,126,1,7,462,498
2026-12-25T02:37:48Z,60,started,,,,462,498
2026-12-25T02:38:12Z,58,stopped,126,3,7,462,498
2026-12-25T02:38:12Z,61,started,,,,462,498
2026-12-25T02:38:27Z,39,finished pass,126,,,467,498
2026-12-25T02:42:00Z,60,stopped,126,4,7,467,498
2026-12-25T02:42:00Z,62,started,,,,467,498
2026-12-25T02:42:44Z,61,stopped,126,1,4,467,498
2026-12-25T02:42:45Z,63,started,,,,467,498
2026-12-25T02:45:15Z,45,finished pass,126,,,472,498
2026-12-25T02:45:15Z,48,finished pass,126,,,477,498
2026-12-25T02:45:15Z,64,started,,,,477,498
2026-12-25T02:46:30Z,62,"stopped, waiting for a place",126,3,3,477,498
2026-12-25T02:46:30Z,65,started,,,,477,498
2026-12-25T02:47:27Z,63,stopped,126,2,3,477,498
2026-12-25T02:47:27Z,66,started,,,,477,498
2026-12-25T02:49:50Z,64,"stopped, waiting for a place",126,4,4,477,498
2026-12-25T02:49:50Z,67,started,,,,477,498
2026-12-25T02:50:05Z,50,finished pass,126,,,483,498
2026-12-25T02:50:05Z,51,finished pass,126,,,487,498
2026-12-25T02:50:06Z,53,finished pass,126,,,492,498
2026-12-25T02:50:06Z,54,finished pass,126,,,498,498
2026-12-25T02:50:07Z,64,started again and kept,126,4,4,498,502
2026-12-25T02:50:07Z,62,started again and kept,126,3,3,498,505
2026-12-25T02:50:07Z,68,started,,,,498,505
2026-12-25T02:50:07Z,69,started,,,,498,505
2026-12-25T02:50:07Z,70,started,,,,498,505
2026-12-25T02:51:00Z,65,stopped,126,1,2,498,505
2026-12-25T02:51:00Z,71,started,,,,498,505
2026-12-25T02:51:49Z,66,kept,126,3,3,498,508
2026-12-25T02:51:49Z,72,started,,,,498,508
2026-12-25T02:53:59Z,67,kept,126,2,2,498,510
2026-12-25T02:54:08Z,68,stopped,126,1,2,498,510
2026-12-25T02:54:20Z,70,"stopped, waiting for a place",126,4,2,498,510
2026-12-25T02:54:49Z,69,"stopped, waiting for a place",126,2,2,498,510
2026-12-25T02:54:49Z,73,started,,,,498,510
2026-12-25T02:55:16Z,71,"stopped, waiting for a place",126,3,3,498,510
2026-12-25T02:55:16Z,74,started,,,,498,510
2026-12-25T02:56:13Z,72,stopped,126,2,3,498,510
2026-12-25T02:56:13Z,75,started,,,,498,510
2026-12-25T02:59:06Z,73,stopped,126,2,3,498,510
2026-12-25T02:59:06Z,76,started,,,,498,510
2026-12-25T02:59:30Z,74,stopped,126,2,3,498,510
2026-12-25T02:59:30Z,77,started,,,,498,510
2026-12-25T03:00:25Z,75,"stopped, waiting for a place",126,4,3,498,510
2026-12-25T03:00:25Z,78,started,,,,498,510
2026-12-25T03:05:18Z,62,adopted,126,,,498,501
2026-12-25T03:05:25Z,64,adopted,126,,,498,505
2026-12-25T03:05:31Z,66,adopted,126,,,498,508
2026-12-25T03:05:39Z,67,adopted,126,,,498,510
2026-12-25T03:05:39Z,76,adopted while screened,,,,498,510
2026-12-25T03:05:39Z,77,adopted while screened,,,,498,510
2026-12-25T03:05:39Z,78,adopted while screened,,,,498,510
2026-12-25T03:05:49Z,76,stopped,126,3,4,498,510
2026-12-25T03:05:59Z,77,stopped,126,2,4,498,510
2026-12-25T03:06:09Z,78,"stopped, waiting for a place",126,4,4,498,510
2026-12-25T03:06:09Z,79,started,,,,498,510
2026-12-25T03:06:09Z,80,started,,,,498,510
2026-12-25T03:06:09Z,81,started,,,,498,510
2026-12-25T03:09:48Z,79,stopped,126,2,4,498,510
2026-12-25T03:09:57Z,80,stopped,126,3,4,498,510
2026-12-25T03:10:04Z,81,stopped,126,3,4,498,510
2026-12-25T03:10:04Z,82,started,,,,498,510
2026-12-25T03:10:04Z,83,started,,,,498,510
2026-12-25T03:10:04Z,84,started,,,,498,510
2026-12-25T03:13:41Z,84,"stopped, waiting for a place",126,5,4,498,510
2026-12-25T03:13:41Z,85,started,,,,498,510
2026-12-25T03:14:02Z,82,"stopped, waiting for a place",126,5,5,498,510
2026-12-25T03:14:08Z,83,stopped,126,1,5,498,510
2026-12-25T03:14:08Z,86,started,,,,498,510
2026-12-25T03:14:08Z,87,started,,,,498,510
2026-12-25T03:17:30Z,85,stopped,126,2,5,498,510
2026-12-25T03:17:30Z,88,started,,,,498,510
2026-12-25T03:17:50Z,86,stopped,126,1,5,498,510
2026-12-25T03:17:55Z,87,stopped,126,3,5,498,510
2026-12-25T03:17:55Z,89,started,,,,498,510
2026-12-25T03:17:55Z,90,started,,,,498,510
2026-12-25T03:19:25Z,66,finished pass,126,,,502,510
2026-12-25T03:19:26Z,84,started again and kept,126,5,5,502,515
2026-12-25T03:20:56Z,62,finished pass,126,,,505,515
2026-12-25T03:20:56Z,82,started again and kept,126,4,3,505,519
2026-12-25T03:21:03Z,88,"stopped, waiting for a place",126,3,3,505,519
2026-12-25T03:21:03Z,91,started,,,,505,519
2026-12-25T03:21:24Z,89,stopped,126,2,3,505,519
2026-12-25T03:21:30Z,90,stopped,126,2,3,505,519
2026-12-25T03:21:30Z,92,started,,,,505,519
2026-12-25T03:21:30Z,93,started,,,,505,519
2026-12-25T03:21:45Z,64,finished pass,126,,,508,519
2026-12-25T03:21:46Z,67,finished pass,126,,,510,519
2026-12-25T03:21:46Z,78,started again and kept,126,3,3,510,522
2026-12-25T03:21:46Z,88,started again and kept,126,3,3,510,525
2026-12-25T03:22:01Z,88,"finished unreadable (build/signoff-drc-88/report.json: no drc check with its figures (FileNotFoundError(2, 'No such file or directory'))) judged=None exit=2",126,,,510,522
2026-12-25T03:22:01Z,94,started,,,,510,522
2026-12-25T03:22:01Z,95,started,,,,510,522
2026-12-25T03:22:01Z,96,started,,,,510,522
2026-12-25T03:24:52Z,91,stopped,126,1,3,510,522
2026-12-25T03:24:52Z,97,started,,,,510,522
2026-12-25T03:25:13Z,93,kept,126,3,3,510,525
2026-12-25T03:25:35Z,92,stopped,126,0,3,510,525
2026-12-25T03:25:57Z,94,stopped,126,1,2,510,525
2026-12-25T03:26:03Z,95,stopped,126,1,2,510,525
2026-12-25T03:26:10Z,96,"stopped, waiting for a place",126,2,2,510,525
2026-12-25T03:26:10Z,98,started,,,,510,525
2026-12-25T03:26:10Z,99,started,,,,510,525
2026-12-25T03:28:46Z,97,"stopped, waiting for a place",126,3,3,510,525
2026-12-25T03:28:46Z,100,started,,,,510,525
2026-12-25T03:30:40Z,98,"stopped, waiting for a place",126,3,3,510,525
2026-12-25T03:30:48Z,99,stopped,126,2,3,510,525
2026-12-25T03:30:48Z,101,started,,,,510,525
2026-12-25T03:30:48Z,102,started,,,,510,525
2026-12-25T03:33:25Z,100,"stopped, waiting for a place",126,3,3,510,525
2026-12-25T03:33:25Z,103,started,,,,510,525
2026-12-25T03:37:08Z,78,adopted,126,,,510,514
2026-12-25T03:37:12Z,82,adopted,126,,,510,519
2026-12-25T03:37:16Z,84,adopted,126,,,510,522
2026-12-25T03:37:21Z,93,adopted,126,,,510,525
2026-12-25T03:37:21Z,101,adopted while screened,,,,510,525
2026-12-25T03:37:21Z,102,adopted while screened,,,,510,525
2026-12-25T03:37:21Z,103,adopted while screened,,,,510,525
2026-12-25T03:37:28Z,101,stopped,126,1,3,510,525
2026-12-25T03:37:35Z,102,stopped,126,2,3,510,525
2026-12-25T03:37:41Z,103,stopped,126,2,3,510,525
2026-12-25T03:37:41Z,96,started,,,,510,525
2026-12-25T03:37:41Z,97,started,,,,510,525
2026-12-25T03:37:41Z,98,started,,,,510,525
2026-12-25T03:41:31Z,96,stopped,126,2,3,510,525
2026-12-25T03:41:38Z,97,"stopped, waiting for a place",126,3,3,510,525
2026-12-25T03:41:44Z,98,"stopped, waiting for a place",126,3,3,510,525
2026-12-25T03:41:44Z,100,started,,,,510,525
2026-12-25T03:41:44Z,104,started,,,,510,525
2026-12-25T03:41:44Z,105,started,,,,510,525
2026-12-25T03:45:35Z,100,"stopped, waiting for a place",126,3,3,510,525
2026-12-25T03:45:40Z,104,"stopped, waiting for a place",126,3,3,510,525
2026-12-25T03:45:47Z,105,stopped,126,2,3,510,525
2026-12-25T03:45:47Z,106,started,,,,510,525
2026-12-25T03:45:47Z,107,started,,,,510,525
2026-12-25T03:45:47Z,108,started,,,,510,525
2026-12-25T03:49:02Z,84,finished pass,126,,,515,525
2026-12-25T03:49:02Z,97,started again and kept,126,3,3,515,528
2026-12-25T03:49:38Z,106,stopped,126,2,3,515,528
2026-12-25T03:49:44Z,107,"stopped, waiting for a place",126,3,3,515,528
2026-12-25T03:49:50Z,108,stopped,126,0,3,515,528
2026-12-25T03:49:50Z,109,started,,,,515,528
2026-12-25T03:49:50Z,110,started,,,,515,528
2026-12-25T03:49:50Z,111,started,,,,515,528
2026-12-25T03:51:20Z,82,finished pass,126,,,519,528
2026-12-25T03:51:20Z,98,started again and kept,126,3,3,519,531
2026-12-25T03:51:35Z,93,finished pass,126,,,522,531
2026-12-25T03:51:36Z,104,started again and kept,126,3,3,522,534
2026-12-25T03:53:06Z,78,finished pass,126,,,525,534
2026-12-25T03:53:06Z,107,started again and kept,126,3,2,525,537
2026-12-25T03:53:45Z,109,"stopped, waiting for a place",126,2,2,525,537
2026-12-25T03:53:53Z,110,stopped,126,1,2,525,537
2026-12-25T03:54:01Z,111,"stopped, waiting for a place",126,2,2,525,537
2026-12-25T03:54:01Z,112,started,,,,525,537
2026-12-25T03:54:01Z,113,started,,,,525,537
2026-12-25T03:54:01Z,114,started,,,,525,537
2026-12-25T03:57:55Z,112,stopped,126,1,2,525,537
2026-12-25T03:58:01Z,113,"stopped, waiting for a place",126,2,2,525,537
2026-12-25T03:58:07Z,114,stopped,126,0,2,525,537
2026-12-25T03:58:07Z,115,started,,,,525,537
2026-12-25T03:58:07Z,116,started,,,,525,537
2026-12-25T03:58:07Z,117,started,,,,525,537
2026-12-25T04:02:00Z,115,"stopped, waiting for a place",126,3,2,525,537
2026-12-25T04:02:07Z,116,"stopped, waiting for a place",126,3,2,525,537
2026-12-25T04:02:13Z,117,stopped,126,0,2,525,537
2026-12-25T04:17:28Z,97,finished pass,126,,,528,537
2026-12-25T04:17:29Z,115,started again and kept,126,3,2,528,540
2026-12-25T04:17:29Z,118,started,,,,528,540
2026-12-25T04:17:29Z,119,started,,,,528,540
2026-12-25T04:17:29Z,120,started,,,,528,540
2026-12-25T04:19:44Z,98,finished pass,126,,,531,540
2026-12-25T04:19:44Z,100,started again and kept,126,2,2,531,542
2026-12-25T04:19:59Z,104,finished pass,126,,,534,542
2026-12-25T04:20:00Z,109,started again and kept,126,2,2,534,544
2026-12-25T04:21:20Z,118,stopped,126,0,2,534,544
2026-12-25T04:21:27Z,119,"stopped, waiting for a place",126,3,2,534,544
2026-12-25T04:21:33Z,120,stopped,126,0,2,534,544
2026-12-25T04:21:33Z,121,started,,,,534,544
2026-12-25T04:21:33Z,122,started,,,,534,544
2026-12-25T04:21:33Z,123,started,,,,534,544
2026-12-25T04:22:18Z,107,finished pass,126,,,537,544
2026-12-25T04:22:18Z,119,started again and kept,126,3,2,537,547
2026-12-25T04:25:10Z,123,"stopped, waiting for a place",126,4,2,537,547
2026-12-25T04:25:10Z,124,started,,,,537,547
2026-12-25T04:25:31Z,121,stopped,126,0,2,537,547
2026-12-25T04:25:36Z,122,stopped,126,1,2,537,547
2026-12-25T04:25:36Z,125,started,,,,537,547
2026-12-25T04:25:36Z,126,started,,,,537,547
2026-12-25T04:29:13Z,124,"stopped, waiting for a place",126,2,2,537,547
2026-12-25T04:29:13Z,127,started,,,,537,547
2026-12-25T04:29:35Z,126,"stopped, waiting for a place",126,2,2,537,547
2026-12-25T04:29:58Z,125,stopped,126,1,2,537,547
2026-12-25T04:33:04Z,127,stopped,126,1,2,537,547
2026-12-25T04:45:34Z,115,finished pass,126,,,540,547
2026-12-25T04:45:34Z,123,started again and kept,126,4,2,540,551
2026-12-25T04:45:34Z,128,started,,,,540,551
2026-12-25T04:45:34Z,129,started,,,,540,551
2026-12-25T04:45:34Z,130,started,,,,540,551
2026-12-25T04:46:19Z,100,finished pass,126,,,542,551
2026-12-25T04:46:20Z,111,started again and kept,126,2,2,542,553
2026-12-25T04:47:50Z,109,finished pass,126,,,544,553
2026-12-25T04:47:50Z,126,started again and kept,126,2,2,544,555
2026-12-25T04:49:26Z,128,stopped,126,0,1,544,555
2026-12-25T04:49:33Z,129,stopped,126,0,1,544,555
2026-12-25T04:49:39Z,130,"stopped, waiting for a place",126,3,2,544,555
2026-12-25T04:49:39Z,131,started,,,,544,555
2026-12-25T04:49:39Z,132,started,,,,544,555
2026-12-25T04:49:39Z,133,started,,,,544,555
2026-12-25T04:50:09Z,119,finished pass,126,,,547,555
2026-12-25T04:50:10Z,130,started again and kept,126,3,2,547,558
2026-12-25T04:53:32Z,131,"stopped, waiting for a place",126,1,1,547,558
2026-12-25T04:53:38Z,132,"stopped, waiting for a place",126,1,1,547,558
2026-12-25T04:53:47Z,133,"stopped, waiting for a place",126,1,1,547,558
2026-12-25T05:12:47Z,123,finished pass,126,,,551,558
2026-12-25T05:12:48Z,113,started again and kept,126,1,1,551,559
2026-12-25T05:12:48Z,134,started,,,,551,559
2026-12-25T05:12:48Z,135,started,,,,551,559
2026-12-25T05:12:48Z,136,started,,,,551,559
2026-12-25T05:13:48Z,111,finished pass,126,,,553,559
2026-12-25T05:13:49Z,116,started again and kept,126,1,1,553,560
2026-12-25T05:15:04Z,126,finished pass,126,,,555,560
2026-12-25T05:15:04Z,124,started again and kept,126,1,1,555,561
2026-12-25T05:16:04Z,130,finished pass,126,,,558,561
2026-12-25T05:16:05Z,131,started again and kept,126,1,1,558,562
2026-12-25T05:16:41Z,134,"stopped, waiting for a place",126,1,1,558,562
2026-12-25T05:16:47Z,135,stopped,126,0,1,558,562
2026-12-25T05:16:54Z,136,"stopped, waiting for a place",126,2,1,558,562
2026-12-25T05:16:54Z,137,started,,,,558,562
2026-12-25T05:16:54Z,138,started,,,,558,562
2026-12-25T05:16:54Z,139,started,,,,558,562
2026-12-25T05:20:46Z,137,"stopped, waiting for a place",126,2,1,558,562
2026-12-25T05:20:55Z,138,"stopped, waiting for a place",126,2,2,558,562
2026-12-25T05:21:02Z,139,stopped,126,0,2,558,562
2026-12-25T05:40:02Z,113,finished pass,126,,,559,562
2026-12-25T05:40:02Z,136,started again and kept,126,2,2,559,564
2026-12-25T05:40:02Z,140,started,,,,559,564
2026-12-25T05:40:02Z,141,started,,,,559,564
2026-12-25T05:40:02Z,142,started,,,,559,564
2026-12-25T05:41:02Z,116,finished pass,126,,,560,564
2026-12-25T05:41:03Z,137,started again and kept,126,2,1,560,566
2026-12-25T05:42:33Z,131,finished pass,126,,,561,566
2026-12-25T05:42:34Z,132,started again and kept,126,1,1,561,567
2026-12-25T05:42:49Z,124,finished pass,126,,,562,567
2026-12-25T05:43:41Z,142,stopped,126,0,1,562,567
2026-12-25T05:44:00Z,140,kept,126,2,1,562,569
2026-12-25T05:44:05Z,141,stopped,126,0,1,562,569
2026-12-25T06:06:50Z,137,finished pass,126,,,564,569
2026-12-25T06:06:51Z,140,finished pass,126,,,566,569
2026-12-25T06:07:06Z,136,finished pass,126,,,568,569
2026-12-25T06:09:22Z,132,finished pass,126,,,569,569
