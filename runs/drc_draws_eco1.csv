time_utc,seed,event,windows,new,threshold,union,union_with_running
2026-12-25T17:07:46Z,143,started,,,,13,13
2026-12-25T17:07:46Z,144,started,,,,13,13
2026-12-25T17:07:46Z,145,started,,,,13,13
2026-12-25T17:07:46Z,146,started,,,,13,13
2026-12-25T17:07:46Z,147,started,,,,13,13
2026-12-25T17:07:46Z,148,started,,,,13,13
2026-12-25T17:11:20Z,143,kept,12,11,7,13,24
2026-12-25T17:11:27Z,144,stopped,14,5,7,13,24
2026-12-25T17:11:33Z,145,stopped,12,4,7,13,24
2026-12-25T17:11:37Z,146,kept,16,7,7,13,31
2026-12-25T17:11:43Z,147,stopped,17,4,7,13,31
2026-12-25T17:11:47Z,148,kept,14,4,4,13,35
2026-12-25T17:11:47Z,149,started,,,,13,35
2026-12-25T17:11:47Z,150,started,,,,13,35
2026-12-25T17:11:47Z,151,started,,,,13,35
2026-12-25T17:11:47Z,152,started,,,,13,35
2026-12-25T17:11:47Z,153,started,,,,13,35
2026-12-25T17:11:47Z,154,started,,,,13,35
2026-12-25T17:15:09Z,152,stopped,11,3,4,13,35
2026-12-25T17:15:12Z,153,kept,12,6,6,13,41
2026-12-25T17:15:18Z,154,stopped,19,2,4,13,41
2026-12-25T17:15:38Z,149,stopped,15,2,4,13,41
2026-12-25T17:15:44Z,150,stopped,17,2,4,13,41
2026-12-25T17:15:49Z,151,"stopped, waiting for a place",18,5,4,13,41
2026-12-25T17:15:49Z,155,started,,,,13,41
2026-12-25T17:15:49Z,156,started,,,,13,41
2026-12-25T17:15:49Z,157,started,,,,13,41
2026-12-25T17:19:10Z,155,stopped,11,3,4,13,41
2026-12-25T17:19:15Z,156,stopped,17,2,4,13,41
2026-12-25T17:19:20Z,157,stopped,12,1,4,13,41
2026-12-25T17:19:20Z,158,started,,,,13,41
2026-12-25T17:19:20Z,159,started,,,,13,41
2026-12-25T17:19:20Z,160,started,,,,13,41
2026-12-25T17:22:57Z,158,stopped,14,3,4,13,41
2026-12-25T17:23:03Z,159,stopped,18,2,4,13,41
2026-12-25T17:23:08Z,160,stopped,16,2,4,13,41
2026-12-25T17:23:08Z,161,started,,,,13,41
2026-12-25T17:23:08Z,162,started,,,,13,41
2026-12-25T17:23:08Z,163,started,,,,13,41
2026-12-25T17:26:30Z,161,stopped,16,1,4,13,41
2026-12-25T17:26:36Z,162,stopped,11,3,4,13,41
2026-12-25T17:26:41Z,163,stopped,16,2,4,13,41
2026-12-25T17:26:41Z,164,started,,,,13,41
2026-12-25T17:26:41Z,165,started,,,,13,41
2026-12-25T17:26:41Z,166,started,,,,13,41
2026-12-25T17:30:02Z,164,stopped,14,3,4,13,41
2026-12-25T17:30:08Z,165,stopped,16,3,4,13,41
2026-12-25T17:30:13Z,166,stopped,15,1,4,13,41
2026-12-25T17:30:13Z,167,started,,,,13,41
2026-12-25T17:30:13Z,168,started,,,,13,41
2026-12-25T17:30:13Z,169,started,,,,13,41
2026-12-25T17:33:34Z,167,"stopped, waiting for a place",15,3,3,13,41
2026-12-25T17:33:41Z,168,"stopped, waiting for a place",15,3,3,13,41
2026-12-25T17:33:46Z,169,"stopped, waiting for a place",16,3,3,13,41
2026-12-25T17:33:46Z,170,started,,,,13,41
2026-12-25T17:33:46Z,171,started,,,,13,41
2026-12-25T17:33:46Z,172,started,,,,13,41
2026-12-25T17:34:01Z,143,finished pass,12,,,24,41
2026-12-25T17:34:01Z,151,started again and kept,18,5,3,24,46
2026-12-25T17:35:01Z,146,finished pass,16,,,31,46
2026-12-25T17:35:02Z,148,finished pass,14,,,35,46
2026-12-25T17:35:02Z,167,started again and kept,15,2,2,35,48
2026-12-25T17:35:02Z,169,started again and kept,16,2,2,35,50
2026-12-25T17:37:07Z,170,"stopped, waiting for a place",16,3,2,35,50
2026-12-25T17:37:12Z,171,stopped,17,1,2,35,50
2026-12-25T17:37:17Z,172,stopped,16,1,2,35,50
2026-12-25T17:37:17Z,173,started,,,,35,50
2026-12-25T17:37:17Z,174,started,,,,35,50
2026-12-25T17:37:17Z,175,started,,,,35,50
2026-12-25T17:37:32Z,153,finished pass,12,,,41,50
2026-12-25T17:37:33Z,170,started again and kept,16,3,2,41,53
2026-12-25T17:40:38Z,173,"stopped, waiting for a place",12,3,2,41,53
2026-12-25T17:40:44Z,174,stopped,14,1,2,41,53
2026-12-25T17:40:50Z,175,stopped,19,0,2,41,53
2026-12-25T17:40:50Z,176,started,,,,41,53
2026-12-25T17:40:50Z,177,started,,,,41,53
2026-12-25T17:40:50Z,178,started,,,,41,53
2026-12-25T17:44:10Z,176,stopped,15,1,2,41,53
2026-12-25T17:44:16Z,177,stopped,13,0,2,41,53
2026-12-25T17:44:22Z,178,stopped,17,1,2,41,53
2026-12-25T17:44:22Z,179,started,,,,41,53
2026-12-25T17:44:22Z,180,started,,,,41,53
2026-12-25T17:44:22Z,181,started,,,,41,53
2026-12-25T17:47:43Z,179,"stopped, waiting for a place",15,2,2,41,53
2026-12-25T17:47:48Z,180,stopped,14,0,2,41,53
2026-12-25T17:47:54Z,181,stopped,11,0,2,41,53
2026-12-25T17:47:54Z,182,started,,,,41,53
2026-12-25T17:47:54Z,183,started,,,,41,53
2026-12-25T17:47:54Z,184,started,,,,41,53
2026-12-25T17:51:15Z,182,"stopped, waiting for a place",16,2,2,41,53
2026-12-25T17:51:22Z,183,stopped,17,1,2,41,53
2026-12-25T17:51:28Z,184,stopped,12,1,2,41,53
2026-12-25T17:51:28Z,185,started,,,,41,53
2026-12-25T17:51:28Z,186,started,,,,41,53
2026-12-25T17:51:28Z,187,started,,,,41,53
2026-12-25T17:55:19Z,185,stopped,14,1,2,41,53
2026-12-25T17:55:26Z,186,stopped,14,1,2,41,53
2026-12-25T17:55:32Z,187,stopped,14,0,2,41,53
2026-12-25T17:55:32Z,188,started,,,,41,53
2026-12-25T17:55:32Z,189,started,,,,41,53
2026-12-25T17:55:32Z,190,started,,,,41,53
2026-12-25T17:58:32Z,151,finished pass,18,,,46,53
2026-12-25T17:58:33Z,173,started again and kept,12,3,2,46,56
2026-12-25T17:59:09Z,189,"stopped, waiting for a place",12,1,1,46,56
2026-12-25T17:59:14Z,190,"stopped, waiting for a place",16,3,1,46,56
2026-12-25T17:59:14Z,191,started,,,,46,56
2026-12-25T17:59:14Z,192,started,,,,46,56
2026-12-25T17:59:35Z,188,"stopped, waiting for a place",15,2,1,46,56
2026-12-25T18:00:05Z,167,finished pass,15,,,48,56
2026-12-25T18:00:05Z,169,finished pass,16,,,50,56
2026-12-25T18:00:05Z,190,started again and kept,16,3,1,50,59
2026-12-25T18:00:05Z,179,started again and kept,15,1,1,50,60
2026-12-25T18:00:05Z,193,started,,,,50,60
2026-12-25T18:02:41Z,191,"stopped, waiting for a place",15,1,1,50,60
2026-12-25T18:02:46Z,192,stopped,12,0,1,50,60
2026-12-25T18:02:46Z,194,started,,,,50,60
2026-12-25T18:02:46Z,195,started,,,,50,60
2026-12-25T18:03:01Z,170,finished pass,16,,,53,60
2026-12-25T18:03:02Z,191,started again and kept,15,1,1,53,61
2026-12-25T18:03:38Z,193,"stopped, waiting for a place",15,1,1,53,61
2026-12-25T18:03:38Z,196,started,,,,53,61
