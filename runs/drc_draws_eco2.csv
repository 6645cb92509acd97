time_utc,seed,event,windows,new,threshold,union,union_with_running
2026-12-26T02:40:53Z,303,started,,,,212,212
2026-12-26T02:44:10Z,303,kept,126,68,7,212,280
2026-12-26T02:44:10Z,304,started,,,,212,280
2026-12-26T02:47:29Z,304,kept,126,44,7,212,324
2026-12-26T02:47:29Z,305,started,,,,212,324
2026-12-26T02:50:49Z,305,"stopped, waiting for a place",126,36,7,212,324
2026-12-26T02:50:49Z,306,started,,,,212,324
2026-12-26T02:54:09Z,306,"stopped, waiting for a place",126,38,7,212,324
2026-12-26T02:54:09Z,307,started,,,,212,324
2026-12-26T02:57:30Z,307,"stopped, waiting for a place",126,34,7,212,324
2026-12-26T02:57:30Z,308,started,,,,212,324
2026-12-26T03:01:06Z,308,stopped,126,30,38,212,324
2026-12-26T03:01:06Z,309,started,,,,212,324
2026-12-26T03:04:21Z,303,finished pass,126,,,280,324
2026-12-26T03:04:21Z,306,started again and kept,126,38,38,280,362
2026-12-26T03:04:41Z,309,stopped,126,22,23,280,362
2026-12-26T03:04:41Z,310,started,,,,280,362
2026-12-26T03:07:56Z,304,finished pass,126,,,324,362
2026-12-26T03:07:57Z,305,started again and kept,126,23,23,324,385
2026-12-26T03:08:02Z,310,"stopped, waiting for a place",126,24,24,324,385
2026-12-26T03:08:02Z,311,started,,,,324,385
2026-12-26T03:10:56Z,311,stopped with the scheduler,,,,324,385
2026-12-26T03:10:57Z,306,stopped with the scheduler,,,,324,385
2026-12-26T03:10:58Z,305,stopped with the scheduler,,,,324,385
2026-12-26T04:29:00Z,305,started,,,,360,360
2026-12-26T04:32:18Z,305,kept,126,24,7,360,384
2026-12-26T04:32:18Z,306,started,,,,360,384
2026-12-26T04:35:36Z,306,kept,126,22,7,360,406
2026-12-26T04:35:36Z,307,started,,,,360,406
2026-12-26T04:39:12Z,307,"stopped, waiting for a place",126,17,7,360,406
2026-12-26T04:39:12Z,308,started,,,,360,406
2026-12-26T04:42:48Z,308,"stopped, waiting for a place",126,12,7,360,406
2026-12-26T04:42:48Z,309,started,,,,360,406
2026-12-26T04:46:23Z,309,"stopped, waiting for a place",126,11,7,360,406
2026-12-26T04:46:23Z,310,started,,,,360,406
2026-12-26T04:50:02Z,310,"stopped, waiting for a place",126,22,22,360,406
2026-12-26T04:50:03Z,311,started,,,,360,406
2026-12-26T04:53:23Z,311,stopped,126,12,22,360,406
2026-12-26T04:53:23Z,312,started,,,,360,406
2026-12-26T04:53:38Z,305,finished pass,126,,,384,406
2026-12-26T04:53:38Z,310,started again and kept,126,22,22,384,428
2026-12-26T04:56:08Z,306,finished pass,126,,,406,428
2026-12-26T04:56:08Z,307,started again and kept,126,15,15,406,443
2026-12-26T04:56:43Z,312,"stopped, waiting for a place",126,11,11,406,443
2026-12-26T04:56:43Z,313,started,,,,406,443
2026-12-26T05:00:19Z,313,stopped,126,7,11,406,443
2026-12-26T05:00:19Z,314,started,,,,406,443
2026-12-26T05:03:54Z,314,stopped,126,7,11,406,443
2026-12-26T05:03:54Z,315,started,,,,406,443
2026-12-26T05:07:15Z,315,"stopped, waiting for a place",126,9,9,406,443
2026-12-26T05:07:15Z,316,started,,,,406,443
2026-12-26T05:11:20Z,307,adopted,126,,,406,423
2026-12-26T05:11:23Z,310,adopted,126,,,406,443
2026-12-26T05:11:23Z,316,adopted while screened,,,,406,443
2026-12-26T05:11:27Z,316,"stopped, waiting for a place",126,4,3,406,443
2026-12-26T05:11:27Z,132,started,,,,406,443
2026-12-26T05:11:27Z,136,started,,,,406,443
2026-12-26T05:15:05Z,132,"stopped, waiting for a place",126,8,3,406,443
2026-12-26T05:15:11Z,136,"stopped, waiting for a place",126,12,3,406,443
2026-12-26T05:15:11Z,140,started,,,,406,443
2026-12-26T05:15:11Z,137,started,,,,406,443
2026-12-26T05:17:11Z,310,finished pass,126,,,428,443
2026-12-26T05:17:11Z,136,started again and kept,126,12,3,428,455
2026-12-26T05:19:04Z,140,"stopped, waiting for a place",126,7,3,428,455
2026-12-26T05:19:09Z,137,"stopped, waiting for a place",126,11,3,428,455
2026-12-26T05:19:09Z,124,started,,,,428,455
2026-12-26T05:19:09Z,131,started,,,,428,455
2026-12-26T05:20:09Z,307,finished pass,126,,,443,455
2026-12-26T05:20:09Z,137,started again and kept,126,11,3,443,466
2026-12-26T05:23:01Z,124,"stopped, waiting for a place",126,6,6,443,466
2026-12-26T05:23:07Z,131,"stopped, waiting for a place",126,9,9,443,466
2026-12-26T05:23:07Z,116,started,,,,443,466
2026-12-26T05:23:07Z,113,started,,,,443,466
2026-12-26T05:27:01Z,113,stopped,126,3,9,443,466
2026-12-26T05:27:01Z,130,started,,,,443,466
2026-12-26T05:27:22Z,116,stopped,126,5,6,443,466
2026-12-26T05:27:22Z,126,started,,,,443,466
2026-12-26T05:30:47Z,130,"stopped, waiting for a place",126,6,6,443,466
2026-12-26T05:30:53Z,126,"stopped, waiting for a place",126,6,6,443,466
2026-12-26T05:38:33Z,136,adopted,126,,,443,455
2026-12-26T05:38:36Z,137,adopted,126,,,443,466
2026-12-26T05:38:36Z,131,started,,,,443,466
2026-12-26T05:38:36Z,132,started,,,,443,466
2026-12-26T05:41:53Z,131,kept,126,9,3,443,475
2026-12-26T05:41:56Z,132,kept,126,4,3,443,479
2026-12-26T05:41:56Z,140,started,,,,443,479
2026-12-26T05:41:56Z,124,started,,,,443,479
2026-12-26T05:43:11Z,136,finished pass,126,,,455,479
2026-12-26T05:44:42Z,137,finished pass,126,,,466,479
2026-12-26T05:45:15Z,140,kept,126,3,3,466,482
2026-12-26T05:45:18Z,124,kept,126,5,3,466,487
2026-12-26T05:45:18Z,130,started,,,,466,487
2026-12-26T05:45:18Z,126,started,,,,466,487
2026-12-26T05:50:15Z,131,adopted,126,,,466,475
2026-12-26T05:50:28Z,132,adopted,126,,,466,479
2026-12-26T05:50:40Z,140,adopted,126,,,466,482
2026-12-26T05:50:55Z,124,adopted,126,,,466,487
2026-12-26T05:50:55Z,130,adopted while screened,,,,466,487
2026-12-26T05:50:55Z,126,adopted while screened,,,,466,487
2026-12-26T05:51:08Z,130,"stopped, waiting for a place",126,6,3,466,487
2026-12-26T05:51:20Z,126,"stopped, waiting for a place",126,5,3,466,487
2026-12-26T05:51:20Z,123,started,,,,466,487
2026-12-26T05:54:52Z,123,"stopped, waiting for a place",126,5,3,466,487
2026-12-26T05:54:52Z,119,started,,,,466,487
2026-12-26T05:58:50Z,119,"stopped, waiting for a place",126,4,3,466,487
2026-12-26T05:58:50Z,109,started,,,,466,487
2026-12-26T06:02:34Z,109,"stopped, waiting for a place",126,4,3,466,487
2026-12-26T06:02:34Z,100,started,,,,466,487
2026-12-26T06:04:04Z,131,finished pass,126,,,475,487
2026-12-26T06:04:50Z,132,finished pass,126,,,479,487
2026-12-26T06:04:50Z,130,started again and kept,126,6,3,479,493
2026-12-26T06:06:10Z,100,stopped,126,4,5,479,493
2026-12-26T06:06:10Z,115,started,,,,479,493
2026-12-26T06:08:25Z,140,finished pass,126,,,482,493
2026-12-26T06:08:26Z,124,finished pass,126,,,487,493
2026-12-26T06:08:26Z,126,started again and kept,126,5,5,487,498
2026-12-26T06:08:26Z,123,started again and kept,126,5,5,487,503
2026-12-26T06:09:47Z,115,stopped,126,3,4,487,503
2026-12-26T06:09:47Z,107,started,,,,487,503
2026-12-26T06:13:10Z,107,"stopped, waiting for a place",126,4,4,487,503
2026-12-26T06:13:10Z,104,started,,,,487,503
2026-12-26T06:17:03Z,104,"stopped, waiting for a place",126,4,4,487,503
2026-12-26T06:17:03Z,98,started,,,,487,503
2026-12-26T06:20:44Z,98,stopped,126,3,4,487,503
2026-12-26T06:20:44Z,97,started,,,,487,503
2026-12-26T06:24:22Z,97,"stopped, waiting for a place",126,6,4,487,503
2026-12-26T06:24:22Z,78,started,,,,487,503
2026-12-26T06:28:00Z,78,stopped,126,2,4,487,503
2026-12-26T06:28:00Z,93,started,,,,487,503
2026-12-26T06:29:00Z,130,finished pass,126,,,493,503
2026-12-26T06:29:00Z,97,started again and kept,126,6,4,493,509
2026-12-26T06:31:35Z,93,stopped,126,3,4,493,509
2026-12-26T06:31:35Z,82,started,,,,493,509
2026-12-26T06:33:20Z,123,finished pass,126,,,498,509
2026-12-26T06:33:21Z,107,started again and kept,126,4,4,498,513
2026-12-26T06:33:51Z,126,finished pass,126,,,503,513
2026-12-26T06:33:51Z,104,started again and kept,126,4,3,503,517
2026-12-26T06:35:12Z,82,"stopped, waiting for a place",126,4,3,503,517
2026-12-26T06:35:12Z,84,started,,,,503,517
2026-12-26T06:38:50Z,84,"stopped, waiting for a place",126,6,4,503,517
2026-12-26T06:38:50Z,67,started,,,,503,517
2026-12-26T06:42:16Z,67,"stopped, waiting for a place",126,4,4,503,517
2026-12-26T06:42:16Z,64,started,,,,503,517
2026-12-26T06:45:51Z,64,"stopped, waiting for a place",126,4,4,503,517
2026-12-26T06:45:51Z,62,started,,,,503,517
2026-12-26T06:49:46Z,62,stopped,126,1,4,503,517
2026-12-26T06:49:46Z,66,started,,,,503,517
2026-12-26T06:53:25Z,66,stopped,126,2,4,503,517
2026-12-26T06:53:25Z,54,started,,,,503,517
2026-12-26T06:53:55Z,97,finished pass,126,,,509,517
2026-12-26T06:53:55Z,84,started again and kept,126,6,4,509,523
2026-12-26T06:57:04Z,54,stopped,126,2,3,509,523
2026-12-26T06:57:04Z,53,started,,,,509,523
2026-12-26T06:58:19Z,104,finished pass,126,,,513,523
2026-12-26T06:58:19Z,82,started again and kept,126,4,3,513,527
2026-12-26T06:58:34Z,107,finished pass,126,,,517,527
2026-12-26T06:58:34Z,119,started again and kept,126,3,3,517,530
2026-12-26T07:00:40Z,53,"stopped, waiting for a place",126,3,3,517,530
2026-12-26T07:00:40Z,51,started,,,,517,530
2026-12-26T07:04:16Z,51,stopped,126,2,3,517,530
2026-12-26T07:04:16Z,50,started,,,,517,530
2026-12-26T07:07:51Z,50,stopped,126,1,3,517,530
2026-12-26T07:07:51Z,48,started,,,,517,530
2026-12-26T07:11:29Z,48,stopped,126,1,3,517,530
2026-12-26T07:11:29Z,45,started,,,,517,530
2026-12-26T07:15:04Z,45,stopped,126,1,3,517,530
2026-12-26T07:15:04Z,39,started,,,,517,530
2026-12-26T07:20:25Z,82,adopted,126,,,523,527
2026-12-26T07:20:29Z,119,adopted,126,,,523,530
2026-12-26T07:20:29Z,39,adopted while screened,,,,523,530
2026-12-26T07:20:32Z,39,kept,126,3,3,523,533
2026-12-26T07:20:32Z,109,started,,,,523,533
2026-12-26T07:22:47Z,82,finished pass,126,,,527,533
2026-12-26T07:23:33Z,119,finished pass,126,,,530,533
2026-12-26T07:24:09Z,109,stopped,126,1,3,530,533
2026-12-26T07:24:09Z,67,started,,,,530,533
2026-12-26T07:27:42Z,67,kept,126,3,3,530,536
2026-12-26T07:27:42Z,64,started,,,,530,536
2026-12-26T07:31:17Z,64,stopped,126,2,3,530,536
2026-12-26T07:31:17Z,53,started,,,,530,536
2026-12-26T07:34:50Z,53,kept,126,3,3,530,539
2026-12-26T07:34:50Z,21,started,,,,530,539
2026-12-26T07:38:29Z,21,stopped,126,1,2,530,539
2026-12-26T07:38:29Z,22,started,,,,530,539
2026-12-26T07:40:14Z,39,finished pass,126,,,533,539
2026-12-26T07:43:42Z,67,adopted,126,,,533,536
2026-12-26T07:43:45Z,53,adopted,126,,,533,539
2026-12-26T07:43:45Z,22,adopted while screened,,,,533,539
2026-12-26T07:43:51Z,22,stopped,126,2,3,533,539
2026-12-26T07:43:51Z,23,started,,,,533,539
2026-12-26T07:43:51Z,24,started,,,,533,539
2026-12-26T07:43:51Z,25,started,,,,533,539
2026-12-26T07:47:28Z,23,kept,126,3,3,533,542
2026-12-26T07:47:37Z,24,stopped,126,2,3,533,542
2026-12-26T07:47:43Z,25,kept,126,5,3,533,547
2026-12-26T07:47:43Z,26,started,,,,533,547
2026-12-26T07:47:43Z,27,started,,,,533,547
2026-12-26T07:47:43Z,28,started,,,,533,547
2026-12-26T07:49:28Z,67,finished pass,126,,,536,547
2026-12-26T07:51:25Z,26,stopped,126,0,3,536,547
2026-12-26T07:51:32Z,27,kept,126,3,3,536,550
2026-12-26T07:51:41Z,28,stopped,126,1,2,536,550
2026-12-26T07:51:41Z,29,started,,,,536,550
2026-12-26T07:51:41Z,30,started,,,,536,550
2026-12-26T07:51:41Z,31,started,,,,536,550
2026-12-26T08:01:51Z,31,"no windows after 10.0 minutes, stopped",0,,,536,550
2026-12-26T08:01:52Z,32,started,,,,536,550
2026-12-26T08:02:08Z,29,"no windows after 10.0 minutes, stopped",0,,,536,550
2026-12-26T08:02:09Z,30,"no windows after 10.0 minutes, stopped",0,,,536,550
2026-12-26T08:02:10Z,33,started,,,,536,550
2026-12-26T08:02:10Z,34,started,,,,536,550
2026-12-26T08:22:49Z,27,adopted,126,,,547,550
2026-12-26T08:22:52Z,33,adopted,126,,,547,551
2026-12-26T08:22:56Z,34,adopted,126,,,547,554
2026-12-26T08:22:56Z,308,started,,,,547,554
2026-12-26T08:24:41Z,27,finished pass,126,,,550,554
2026-12-26T08:26:31Z,308,stopped,126,0,3,550,554
2026-12-26T08:26:31Z,309,started,,,,550,554
2026-12-26T08:29:01Z,34,finished pass,126,,,553,554
2026-12-26T08:29:47Z,33,finished pass,126,,,554,554
2026-12-26T08:29:52Z,309,stopped,126,0,3,554,554
2026-12-26T08:29:52Z,315,started,,,,554,554
2026-12-26T08:33:12Z,315,stopped,126,0,3,554,554
2026-12-26T08:33:12Z,316,started,,,,554,554
2026-12-26T08:38:07Z,316,adopted while screened,,,,554,554
2026-12-26T08:38:13Z,316,stopped,126,0,2,554,554
2026-12-26T08:38:13Z,317,started,,,,554,554
2026-12-26T08:38:13Z,318,started,,,,554,554
2026-12-26T08:38:13Z,319,started,,,,554,554
2026-12-26T08:38:13Z,320,started,,,,554,554
2026-12-26T08:41:47Z,317,kept,126,2,2,554,556
2026-12-26T08:41:52Z,318,stopped,126,1,2,554,556
2026-12-26T08:41:57Z,319,stopped,126,0,2,554,556
2026-12-26T08:42:02Z,320,stopped,126,1,2,554,556
2026-12-26T08:42:02Z,321,started,,,,554,556
2026-12-26T08:42:02Z,322,started,,,,554,556
2026-12-26T08:42:02Z,323,started,,,,554,556
2026-12-26T08:42:02Z,324,started,,,,554,556
2026-12-26T08:45:20Z,321,kept,126,3,3,554,559
2026-12-26T08:45:23Z,322,kept,126,1,1,554,560
2026-12-26T08:45:26Z,323,kept,126,1,1,554,561
2026-12-26T08:45:32Z,324,stopped,126,0,1,554,561
2026-12-26T08:45:32Z,325,started,,,,554,561
2026-12-26T08:45:32Z,326,started,,,,554,561
2026-12-26T08:45:32Z,327,started,,,,554,561
2026-12-26T08:48:53Z,325,"stopped, waiting for a place",126,1,1,554,561
2026-12-26T08:48:59Z,326,"stopped, waiting for a place",126,2,1,554,561
2026-12-26T08:49:06Z,327,stopped,126,0,1,554,561
2026-12-26T08:49:06Z,328,started,,,,554,561
2026-12-26T08:49:06Z,329,started,,,,554,561
2026-12-26T08:49:06Z,330,started,,,,554,561
2026-12-26T08:52:26Z,328,"stopped, waiting for a place",126,3,2,554,561
2026-12-26T08:52:34Z,329,stopped,126,0,2,554,561
2026-12-26T08:52:41Z,330,stopped,126,0,2,554,561
2026-12-26T08:52:41Z,331,started,,,,554,561
2026-12-26T08:52:41Z,332,started,,,,554,561
2026-12-26T08:52:41Z,333,started,,,,554,561
2026-12-26T08:56:17Z,331,stopped,126,1,2,554,561
2026-12-26T08:56:23Z,332,stopped,126,1,2,554,561
2026-12-26T08:56:28Z,333,"stopped, waiting for a place",126,2,2,554,561
2026-12-26T08:56:28Z,334,started,,,,554,561
2026-12-26T08:56:28Z,335,started,,,,554,561
2026-12-26T08:56:28Z,336,started,,,,554,561
2026-12-26T09:00:04Z,334,stopped,126,0,2,554,561
2026-12-26T09:00:11Z,335,stopped,126,0,2,554,561
2026-12-26T09:00:17Z,336,stopped,126,0,2,554,561
2026-12-26T09:00:17Z,337,started,,,,554,561
2026-12-26T09:00:17Z,338,started,,,,554,561
2026-12-26T09:00:17Z,339,started,,,,554,561
2026-12-26T09:02:32Z,317,finished pass,126,,,556,561
2026-12-26T09:02:32Z,328,started again and kept,126,3,2,556,564
2026-12-26T09:03:53Z,337,"stopped, waiting for a place",126,1,1,556,564
2026-12-26T09:04:00Z,338,"stopped, waiting for a place",126,2,2,556,564
2026-12-26T09:04:07Z,339,"stopped, waiting for a place",126,2,2,556,564
2026-12-26T09:04:07Z,340,started,,,,556,564
2026-12-26T09:04:07Z,341,started,,,,556,564
2026-12-26T09:04:07Z,342,started,,,,556,564
2026-12-26T09:06:52Z,321,finished pass,126,,,559,564
2026-12-26T09:06:52Z,326,started again and kept,126,2,2,559,566
2026-12-26T09:07:22Z,322,finished pass,126,,,560,566
2026-12-26T09:07:23Z,323,finished pass,126,,,561,566
2026-12-26T09:07:23Z,333,started again and kept,126,2,2,561,568
2026-12-26T09:07:43Z,340,stopped,126,0,1,561,568
2026-12-26T09:07:49Z,341,stopped,126,0,1,561,568
2026-12-26T09:07:55Z,342,stopped,126,0,1,561,568
2026-12-26T09:28:55Z,328,finished pass,126,,,564,568
2026-12-26T09:34:26Z,326,finished pass,126,,,566,568
2026-12-26T09:34:56Z,333,finished pass,126,,,568,568
