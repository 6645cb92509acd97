include = "signoff/hsinchu_reg_eco2.limits.toml"
# ECO2 changes no function, so the design, its RTL and its testbench are those of release 1.2
design = "eco/eco1/design.json"

[files]
synth = "build/hsinchu_reg_eco1/synth.v"
def = "build/hsinchu_reg_eco2/final.def"
gds = "build/hsinchu_reg_eco2/final.gds"

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

# Sign-off modes hold the test inputs by case analysis
[[mode]]
name = "func"
sdc = ["constraints/hsinchu_reg.sdc"]
vars = { SIGNOFF_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/hsinchu_reg.sdc"]
vars = { SIGNOFF_MODE = "shift" }

# Capture leaves scan_en free, so that its paths into the scan multiplexers and the clock gates' test
# enables are timed at the test clock
[[mode]]
name = "capture"
sdc = ["eco/eco1/capture_scan_enable.sdc"]
vars = { SIGNOFF_MODE = "capture" }

# Scan chains are stitched in layout
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after the first global placement"

# Ports that the interface defines as ignored or fixed
[[allow]]
what = "unread_input"
names = ["haddr[0]", "haddr[1]", "htrans[0]"]
reason = "registers are 32-bit words, so the byte address is ignored, and SEQ is decoded like NONSEQ"

[[allow]]
what = "unread_input"
names = ["ref_data[61]", "ref_data[62]", "ref_data[63]", "mov_data[61]", "mov_data[62]", "mov_data[63]"]
reason = "bits 63 to 61 of a stream beat are reserved and ignored"

[[allow]]
what = "constant_output"
names = ["hresp"]
reason = "every transfer completes with OKAY, so the response is tied low"

# Start and result handshakes between clk and hclk
[[crossing]]
scheme = "synchroniser"
from = ["u_csr.start_toggle", "u_csr.result_seen", "u_csr.u_core.result_toggle", "u_csr.u_core.start_seen"]
reason = "start and result toggles and their acknowledges, each through four stages of the receiving clock"

[[crossing]]
scheme = "qualified"
from = ["u_csr.shadow_*"]
reason = "the shadow registers hold still while a start is pending, and the core takes them behind a clock gate enabled from the synchronized start toggle"

[[crossing]]
scheme = "qualified"
from = ["u_csr.u_core.hold_*", "u_csr.u_core.result_linked"]
reason = "the core holds its result from the result toggle until the acknowledge, and the fabric takes it on the synchronized toggle"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_csr.u_rst_sync.stage"]
reason = "asserted at once and released through two stages of clk"

[[crossing]]
scheme = "reset"
from = ["hresetn"]
to = ["u_csr.u_hreset_sync.stage"]
reason = "asserted at once and released through two stages of hclk"

[[crossing]]
scheme = "reset"
from = ["u_csr.u_hreset_sync.stage[1]", "u_csr.u_core_reset.reset_out_n"]
reason = "each domain watches the other's synchronized reset through two stages of its own clock; the fabric side watches the core side's registered copy"

[[crossing]]
scheme = "other"
from = ["rst_n", "hresetn"]
reason = "The synchronized resets assert with the raw reset through the synchronizers' asynchronous clear and drive the registers' synchronous resets, because the scan flops have no asynchronous reset. Assertion is bounded by one period in the constraints, the reset is held for its minimum length, and release is synchronous."

# ECO2 on release 1.2's routed design
# Placement is kept: no 1.2 cell moves, and the hold buffers that ECO2 removes are named below. A threshold swap
# or a downsizing keeps the cell's place and counts as resized.
[frozen]
start = "build/hsinchu_reg_eco1/final.def"
keep = ["pins", "pin_order", "outline", "placement", "clock_tree"]
layers = ["M8", "V8", "M9"]
except = [
    # New cells: the spare groups, whose flops are new sinks of the clock leaves beside them
    "spare_*",
    # Removed: hold buffers on register data inputs whose paths keep the hold margin without them
    # BEGIN removed hold buffers, written by scripts/frozen_except.py from build/hsinchu_reg_eco2/layout/7_eco2_cells.txt
    "hold22473",
    "hold22475",
    "hold22478",
    "hold22480",
    "hold22484",
    "hold22485",
    "hold22486",
    "hold22487",
    "hold22489",
    "hold22499",
    "hold22503",
    "hold22504",
    "hold22507",
    "hold22508",
    "hold22509",
    "hold22512",
    "hold22513",
    "hold22516",
    "hold22517",
    "hold22519",
    "hold22520",
    "hold22521",
    "hold22522",
    "hold22525",
    "hold22526",
    "hold22527",
    "hold22529",
    "hold22530",
    "hold22531",
    "hold22532",
    "hold22533",
    "hold22534",
    "hold22535",
    "hold22536",
    "hold22537",
    "hold22538",
    "hold22539",
    "hold22540",
    "hold22541",
    "hold22542",
    "hold22543",
    "hold22544",
    "hold22545",
    "hold22546",
    "hold22547",
    "hold22549",
    "hold22550",
    "hold22551",
    "hold22552",
    "hold22553",
    "hold22554",
    "hold22555",
    "hold22556",
    "hold22557",
    "hold22558",
    "hold22559",
    "hold22560",
    "hold22561",
    "hold22562",
    "hold22564",
    "hold22565",
    "hold22566",
    "hold22567",
    "hold22568",
    "hold22569",
    "hold22570",
    "hold22571",
    "hold22572",
    "hold22573",
    "hold22574",
    "hold22575",
    "hold22576",
    "hold22577",
    "hold22578",
    "hold22579",
    "hold22581",
    "hold22582",
    "hold22583",
    "hold22584",
    "hold22585",
    "hold22586",
    "hold22587",
    "hold22589",
    "hold22590",
    "hold22591",
    "hold22592",
    "hold22593",
    "hold22594",
    "hold22596",
    "hold22597",
    "hold22598",
    "hold22599",
    "hold22601",
    "hold22602",
    "hold22603",
    "hold22605",
    "hold22606",
    "hold22607",
    "hold22608",
    "hold22609",
    "hold22610",
    "hold22611",
    "hold22612",
    "hold22613",
    "hold22614",
    "hold22615",
    "hold22616",
    "hold22617",
    "hold22620",
    "hold22621",
    "hold22622",
    "hold22623",
    "hold22624",
    "hold22625",
    "hold22626",
    "hold22627",
    "hold22628",
    "hold22629",
    "hold22631",
    "hold22632",
    "hold22635",
    "hold22636",
    "hold22638",
    "hold22639",
    "hold22640",
    "hold22641",
    "hold22642",
    "hold22643",
    "hold22644",
    "hold22645",
    "hold22646",
    "hold22647",
    "hold22649",
    "hold22650",
    "hold22651",
    "hold22653",
    "hold22654",
    "hold22655",
    "hold22656",
    "hold22657",
    "hold22658",
    "hold22659",
    "hold22660",
    "hold22661",
    "hold22663",
    "hold22665",
    "hold22668",
    "hold22669",
    "hold22671",
    "hold22673",
    "hold22675",
    "hold22676",
    "hold22677",
    "hold22678",
    "hold22680",
    "hold22681",
    "hold22682",
    "hold22683",
    "hold22684",
    "hold22685",
    "hold22688",
    "hold22689",
    "hold22690",
    "hold22691",
    "hold22692",
    "hold22693",
    "hold22694",
    "hold22695",
    "hold22697",
    "hold22698",
    "hold22699",
    "hold22701",
    "hold22809",
    "hold22814",
    "hold22817",
    "hold22818",
    "hold22819",
    "hold22821",
    "hold22822",
    "hold22823",
    "hold22824",
    "hold22825",
    "hold22826",
    "hold22828",
    "hold22829",
    "hold22831",
    "hold22833",
    "hold22834",
    "hold22835",
    "hold22836",
    "hold22837",
    "hold22838",
    "hold22839",
    "hold22840",
    "hold22841",
    "hold22843",
    "hold22844",
    "hold22845",
    "hold22846",
    "hold22848",
    "hold22849",
    "hold22852",
    "hold22854",
    "hold22855",
    "hold22856",
    "hold22857",
    "hold22858",
    "hold22859",
    "hold22860",
    "hold22862",
    "hold22863",
    "hold22864",
    "hold22865",
    "hold22866",
    "hold22867",
    "hold22868",
    "hold22869",
    "hold22870",
    "hold22871",
    "hold22873",
    "hold22874",
    "hold22875",
    "hold22876",
    "hold22877",
    "hold22878",
    "hold22879",
    "hold22881",
    "hold22882",
    "hold22883",
    "hold22885",
    "hold22886",
    "hold22887",
    "hold22889",
    "hold22890",
    "hold22891",
    "hold22892",
    "hold22894",
    "hold22895",
    "hold22897",
    "hold22898",
    "hold22901",
    "hold22902",
    "hold22903",
    "hold22904",
    "hold22908",
    "hold22909",
    "hold22910",
    "hold22911",
    "hold22912",
    "hold22913",
    "hold22914",
    "hold22915",
    "hold22916",
    "hold22917",
    "hold22918",
    "hold22919",
    "hold22920",
    "hold22922",
    "hold22923",
    "hold22924",
    "hold22925",
    "hold22927",
    "hold22928",
    "hold22929",
    "hold22931",
    "hold22932",
    "hold22934",
    "hold22935",
    "hold22936",
    "hold22937",
    "hold22940",
    "hold24147",
    "hold24148",
    "hold24149",
    "hold24156",
    "hold24158",
    "hold24159",
    "hold24160",
    "hold24161",
    "hold24162",
    "hold24164",
    "hold24165",
    "hold24166",
    "hold24167",
    "hold24173",
    "hold24174",
    "hold24175",
    "hold24178",
    "hold24179",
    "hold24180",
    "hold24182",
    "hold24184",
    "hold24188",
    "hold24193",
    "hold24194",
    "hold24195",
    "hold24196",
    "hold24200",
    "hold24201",
    "hold24203",
    "hold24204",
    "hold24206",
    "hold24208",
    "hold24209",
    "hold24211",
    "hold24213",
    "hold24215",
    "hold24216",
    "hold24219",
    "hold24220",
    "hold24221",
    "hold24222",
    "hold24223",
    "hold24224",
    "hold24225",
    "hold24227",
    "hold24229",
    "hold24230",
    "hold24231",
    "hold24232",
    "hold24233",
    "hold24235",
    "hold24236",
    "hold24237",
    "hold24238",
    "hold24239",
    "hold24240",
    "hold24242",
    "hold24243",
    "hold24244",
    "hold24245",
    "hold24247",
    "hold24248",
    "hold24249",
    "hold24250",
    "hold24251",
    "hold24256",
    "hold24257",
    "hold24258",
    "hold24259",
    "hold24264",
    "hold24266",
    "hold24267",
    "hold24268",
    "hold24269",
    "hold24270",
    "hold24271",
    "hold24273",
    "hold24275",
    "hold24276",
    "hold24278",
    "hold24279",
    "hold24280",
    "hold24282",
    "hold24283",
    "hold24285",
    "hold24287",
    "hold24288",
    "hold24289",
    "hold24290",
    "hold24291",
    "hold24292",
    "hold24293",
    "hold24294",
    "hold24295",
    "hold24297",
    "hold24304",
    "hold24305",
    "hold24308",
    "hold24310",
    "hold24311",
    "hold24313",
    "hold24314",
    "hold24316",
    "hold24318",
    "hold24319",
    "hold24320",
    "hold24322",
    "hold24324",
    "hold24325",
    "hold24326",
    "hold24327",
    "hold24328",
    "hold24329",
    "hold24330",
    "hold24331",
    "hold24332",
    "hold24334",
    "hold24335",
    "hold24336",
    "hold24337",
    "hold24338",
    "hold24341",
    "hold24342",
    "hold24343",
    "hold24346",
    "hold24347",
    "hold24349",
    "hold24350",
    "hold24352",
    "hold24353",
    "hold24354",
    "hold24356",
    "hold24359",
    "hold24360",
    "hold24362",
    "hold24363",
    "hold24364",
    "hold24366",
    "hold24367",
    "hold24371",
    "hold24372",
    "hold24374",
    "hold24375",
    "hold24377",
    "hold24379",
    "hold24380",
    "hold24381",
    "hold24382",
    "hold24383",
    "hold24385",
    "hold24387",
    "hold24389",
    "hold24392",
    "hold24393",
    "hold24394",
    "hold24395",
    "hold24397",
    "hold24400",
    "hold24401",
    "hold24402",
    "hold24403",
    "hold24404",
    "hold24405",
    "hold24407",
    "hold24409",
    "hold24410",
    "hold24411",
    "hold24412",
    "hold24414",
    "hold24415",
    "hold24416",
    "hold24418",
    "hold24419",
    "hold24422",
    "hold24423",
    "hold24424",
    "hold24425",
    "hold24426",
    "hold24428",
    "hold24430",
    "hold24433",
    "hold24437",
    "hold24438",
    "hold24439",
    "hold24440",
    "hold24441",
    "hold24443",
    "hold24444",
    "hold24446",
    "hold24448",
    "hold24449",
    "hold24451",
    "hold24453",
    "hold24456",
    "hold24457",
    "hold24461",
    "hold24462",
    "hold24463",
    "hold24464",
    "hold24465",
    "hold24467",
    "hold24469",
    "hold24470",
    "hold24472",
    "hold24473",
    "hold24474",
    "hold24476",
    "hold24478",
    "hold24479",
    "hold24483",
    "hold24484",
    "hold24485",
    "hold24487",
    "hold24488",
    "hold24489",
    "hold24490",
    "hold24491",
    "hold24492",
    "hold24493",
    "hold24494",
    "hold24496",
    "hold24498",
    "hold24499",
    "hold24500",
    "hold24502",
    "hold24503",
    "hold24504",
    "hold24506",
    "hold24509",
    "hold24511",
    "hold24512",
    "hold24513",
    "hold24514",
    "hold24515",
    "hold24516",
    "hold24518",
    "hold24521",
    "hold24522",
    "hold24524",
    "hold24525",
    "hold24526",
    "hold24527",
    "hold24528",
    "hold24529",
    "hold24530",
    "hold24531",
    "hold24534",
    "hold24535",
    "hold24537",
    "hold24538",
    "hold24539",
    "hold24540",
    "hold24541",
    "hold24542",
    "hold24543",
    "hold24545",
    "hold24546",
    "hold24547",
    "hold24548",
    "hold24549",
    "hold24550",
    "hold24551",
    "hold24552",
    "hold24554",
    "hold24556",
    "hold24557",
    "hold24558",
    "hold24560",
    "hold24561",
    "hold24562",
    "hold24565",
    "hold24566",
    "hold24567",
    "hold24568",
    "hold24571",
    "hold24572",
    "hold24573",
    "hold24574",
    "hold24575",
    "hold24576",
    "hold24578",
    "hold24579",
    "hold24581",
    "hold24582",
    "hold24583",
    "hold24584",
    "hold24585",
    "hold24586",
    "hold24588",
    "hold24589",
    "hold24590",
    "hold24591",
    "hold24592",
    "hold24593",
    "hold24594",
    "hold24595",
    "hold24596",
    "hold24597",
    "hold24598",
    "hold24600",
    "hold24601",
    "hold24602",
    "hold24603",
    "hold24605",
    "hold24607",
    "hold24608",
    "hold24609",
    "hold24610",
    "hold24611",
    "hold24613",
    "hold24614",
    "hold24616",
    "hold24617",
    "hold24618",
    "hold24619",
    "hold24621",
    "hold24622",
    "hold24623",
    "hold24624",
    "hold24625",
    "hold24626",
    "hold24627",
    "hold24628",
    "hold24629",
    "hold24630",
    "hold24631",
    "hold24633",
    "hold24635",
    "hold24636",
    "hold24638",
    "hold24639",
    "hold24642",
    "hold24643",
    "hold24644",
    "hold24645",
    "hold24646",
    "hold24647",
    "hold24648",
    "hold24649",
    "hold24650",
    "hold24651",
    "hold24653",
    "hold24654",
    "hold24655",
    "hold24656",
    "hold24658",
    "hold24659",
    "hold24660",
    "hold24661",
    "hold24662",
    "hold24664",
    "hold24665",
    "hold24671",
    "hold24672",
    "hold24679",
    "hold24680",
    "hold24681",
    "hold24683",
    "hold24686",
    "hold24687",
    "hold24688",
    "hold24693",
    "hold24699",
    "hold24703",
    "hold24706",
    "hold24707",
    "hold24709",
    "hold24715",
    "hold24717",
    "hold24722",
    "hold24723",
    "hold24724",
    "hold24727",
    "hold24729",
    "hold24733",
    "hold24735",
    "hold24736",
    "hold24737",
    "hold24738",
    "hold24739",
    "hold24742",
    "hold24743",
    "hold24745",
    "hold24746",
    "hold24748",
    "hold24749",
    "hold24751",
    "hold24752",
    "hold24755",
    "hold24759",
    "hold24762",
    "hold24765",
    "hold24773",
    "hold24776",
    "hold24777",
    "hold24778",
    "hold24779",
    "hold24780",
    "hold24786",
    "hold24787",
    "hold24790",
    "hold24791",
    "hold24797",
    "hold24798",
    "hold24799",
    "hold24805",
    "hold24807",
    "hold24809",
    "hold24813",
    "hold24814",
    "hold24817",
    "hold24818",
    "hold24823",
    "hold24826",
    "hold24827",
    "hold24828",
    "hold24830",
    "hold24831",
    "hold24835",
    "hold24836",
    "hold24837",
    "hold24838",
    "hold24839",
    "hold24840",
    "hold24842",
    "hold24844",
    "hold24848",
    "hold24849",
    "hold24851",
    "hold24852",
    "hold24853",
    "hold24856",
    "hold24858",
    "hold24859",
    "hold24860",
    "hold24861",
    "hold24864",
    "hold24865",
    "hold24867",
    "hold24868",
    "hold24872",
    "hold24873",
    "hold24874",
    "hold24875",
    "hold24877",
    "hold24878",
    "hold24882",
    "hold24884",
    "hold24886",
    "hold24891",
    "hold24894",
    "hold24895",
    "hold24897",
    "hold24898",
    "hold24900",
    "hold24901",
    "hold24902",
    "hold24903",
    "hold24904",
    "hold24909",
    "hold24910",
    "hold24912",
    "hold24914",
    "hold24915",
    "hold24918",
    "hold24919",
    "hold24921",
    "hold24923",
    "hold24924",
    "hold24925",
    "hold24926",
    "hold24927",
    "hold24930",
    "hold24931",
    "hold24932",
    "hold24933",
    "hold24935",
    "hold24938",
    "hold24939",
    "hold24941",
    "hold24943",
    "hold24944",
    "hold24947",
    "hold24949",
    "hold24950",
    "hold24951",
    "hold24952",
    "hold24956",
    "hold24960",
    "hold24961",
    "hold24963",
    "hold24964",
    "hold24967",
    "hold24968",
    "hold24971",
    "hold24974",
    "hold24977",
    "hold24978",
    "hold24979",
    "hold24983",
    "hold24988",
    "hold24991",
    "hold24993",
    "hold24996",
    "hold24997",
    "hold24998",
    "hold24999",
    "hold25001",
    "hold25005",
    "hold25006",
    "hold25009",
    "hold25012",
    "hold25013",
    "hold25014",
    "hold25018",
    "hold25021",
    "hold25024",
    "hold25025",
    "hold25027",
    "hold25028",
    "hold25029",
    "hold25030",
    "hold25032",
    "hold25035",
    "hold25036",
    "hold25037",
    "hold25038",
    "hold25041",
    "hold25042",
    "hold25045",
    "hold25046",
    "hold25047",
    "hold25048",
    "hold25049",
    "hold25050",
    "hold25051",
    "hold25052",
    "hold25053",
    "hold25055",
    "hold25056",
    "hold25058",
    "hold25059",
    "hold25060",
    "hold25062",
    "hold25064",
    "hold25065",
    "hold25066",
    "hold25069",
    "hold25070",
    "hold25071",
    "hold25072",
    "hold25074",
    "hold25078",
    "hold25080",
    "hold25081",
    "hold25082",
    "hold25083",
    "hold25084",
    "hold25085",
    "hold25087",
    "hold25088",
    "hold25089",
    "hold25094",
    "hold25095",
    "hold25098",
    "hold25100",
    "hold25101",
    "hold25103",
    "hold25106",
    "hold25109",
    "hold25110",
    "hold25113",
    "hold25114",
    "hold25115",
    "hold25119",
    "hold25120",
    "hold25122",
    "hold25123",
    "hold25124",
    "hold25126",
    "hold25127",
    "hold25128",
    "hold25129",
    "hold25131",
    "hold25132",
    "hold25134",
    "hold25135",
    "hold25136",
    "hold25138",
    "hold25140",
    "hold25141",
    "hold25142",
    "hold25144",
    "hold25145",
    "hold25147",
    "hold25150",
    "hold25151",
    "hold25152",
    "hold25153",
    "hold25157",
    "hold25158",
    "hold25159",
    "hold25160",
    "hold25162",
    "hold25163",
    "hold25164",
    "hold25166",
    "hold25167",
    "hold25169",
    "hold25174",
    "hold25175",
    "hold25176",
    "hold25180",
    "hold25182",
    "hold25183",
    "hold25184",
    "hold25186",
    "hold25187",
    "hold25188",
    "hold25191",
    "hold25192",
    "hold25193",
    "hold25196",
    "hold25198",
    "hold25199",
    "hold25200",
    "hold25201",
    "hold25202",
    "hold25204",
    "hold25205",
    "hold25206",
    "hold25207",
    "hold25208",
    "hold25209",
    "hold25210",
    "hold25211",
    "hold25212",
    "hold25213",
    "hold25214",
    "hold25215",
    "hold25216",
    "hold25217",
    "hold25218",
    "hold25219",
    "hold25220",
    "hold25221",
    "hold25226",
    "hold25228",
    "hold25230",
    "hold25233",
    "hold25236",
    "hold25238",
    "hold25239",
    "hold25240",
    "hold25243",
    "hold25247",
    "hold25249",
    "hold25250",
    "hold25251",
    "hold25254",
    "hold25256",
    "hold25258",
    "hold25259",
    "hold25260",
    "hold25261",
    "hold25263",
    "hold25264",
    "hold25265",
    "hold25266",
    "hold25267",
    "hold25268",
    "hold25271",
    "hold25272",
    "hold25273",
    "hold25274",
    "hold25275",
    "hold25276",
    "hold25277",
    "hold25278",
    "hold25280",
    "hold25282",
    "hold25284",
    "hold25285",
    "hold25286",
    "hold25288",
    "hold25290",
    "hold25291",
    "hold25295",
    "hold25297",
    "hold25299",
    "hold25301",
    "hold25302",
    "hold25304",
    "hold25305",
    "hold25306",
    "hold25307",
    "hold25308",
    "hold25309",
    "hold25310",
    "hold25311",
    "hold25313",
    "hold25314",
    "hold25315",
    "hold25316",
    "hold25317",
    "hold25320",
    "hold25321",
    "hold25322",
    "hold25323",
    "hold25324",
    "hold25326",
    "hold25328",
    "hold25330",
    "hold25332",
    "hold25333",
    "hold25334",
    "hold25336",
    "hold25337",
    "hold25339",
    "hold25343",
    "hold25344",
    "hold25345",
    "hold25346",
    "hold25347",
    "hold25348",
    "hold25349",
    "hold25350",
    "hold25352",
    "hold25353",
    "hold25355",
    "hold25357",
    "hold25358",
    "hold25359",
    "hold25360",
    "hold25362",
    "hold25365",
    "hold25368",
    "hold25369",
    "hold25370",
    "hold25371",
    "hold25372",
    "hold25373",
    "hold25374",
    "hold25375",
    "hold25376",
    "hold25377",
    "hold25378",
    "hold25379",
    "hold25380",
    "hold25381",
    "hold25382",
    "hold25383",
    "hold25385",
    "hold25386",
    "hold25387",
    "hold25388",
    "hold25389",
    "hold25390",
    "hold25391",
    "hold25392",
    "hold25393",
    "hold25394",
    "hold25395",
    "hold25396",
    "hold25397",
    "hold25398",
    "hold25399",
    "hold25400",
    "hold25401",
    "hold25402",
    "hold25404",
    "hold25406",
    "hold25407",
    "hold25408",
    "hold25409",
    "hold25410",
    "hold25411",
    "hold25413",
    "hold25415",
    "hold25416",
    "hold25417",
    "hold25419",
    "hold25420",
    "hold25421",
    "hold25422",
    "hold25423",
    "hold25426",
    "hold25427",
    "hold25429",
    "hold25430",
    "hold25431",
    "hold25434",
    "hold25435",
    "hold25436",
    "hold25438",
    "hold25439",
    "hold25441",
    "hold25442",
    "hold25444",
    "hold25445",
    "hold25446",
    "hold25447",
    "hold25448",
    "hold25449",
    "hold25450",
    "hold25451",
    "hold25453",
    "hold25454",
    "hold25455",
    "hold25457",
    "hold25458",
    "hold25459",
    "hold25460",
    "hold25461",
    "hold25462",
    "hold25463",
    "hold25464",
    "hold25465",
    "hold25466",
    "hold25467",
    "hold25468",
    "hold25469",
    "hold25470",
    "hold25471",
    "hold25472",
    "hold25473",
    "hold25474",
    "hold25475",
    "hold25476",
    "hold25477",
    "hold25478",
    "hold25479",
    "hold25480",
    "hold25481",
    "hold25482",
    "hold25483",
    "hold25484",
    "hold25485",
    "hold25486",
    "hold25487",
    "hold25488",
    "hold25489",
    "hold25490",
    "hold25492",
    "hold25493",
    "hold25497",
    "hold25498",
    "hold25501",
    "hold25503",
    "hold25505",
    "hold25507",
    "hold25509",
    "hold25511",
    "hold25512",
    "hold25513",
    "hold25514",
    "hold25515",
    "hold25516",
    "hold25517",
    "hold25518",
    "hold25527",
    "hold25530",
    "hold25531",
    "hold25532",
    "hold25533",
    "hold25535",
    "hold25540",
    "hold25547",
    "hold25548",
    "hold25549",
    "hold25550",
    "hold25555",
    "hold25556",
    "hold25557",
    "hold25560",
    "hold25562",
    "hold25563",
    "hold25565",
    "hold25566",
    "hold25569",
    "hold25571",
    "hold25572",
    "hold25574",
    "hold25575",
    "hold25583",
    "hold25588",
    "hold25589",
    "hold25590",
    "hold25591",
    "hold25594",
    "hold25597",
    "hold25598",
    "hold25601",
    "hold25602",
    "hold25605",
    "hold25607",
    "hold25608",
    "hold25609",
    "hold25611",
    "hold25612",
    "hold25619",
    "hold25624",
    "hold25625",
    "hold25627",
    "hold25628",
    "hold25629",
    "hold25632",
    "hold25633",
    "hold25634",
    "hold25638",
    "hold25639",
    "hold25640",
    "hold25641",
    "hold25642",
    "hold25644",
    "hold25645",
    "hold25649",
    "hold25651",
    "hold25654",
    "hold25658",
    "hold25659",
    "hold25662",
    "hold25663",
    "hold25665",
    "hold25666",
    "hold25672",
    "hold25674",
    "hold25678",
    "hold25679",
    "hold25685",
    "hold25686",
    "hold25687",
    "hold25690",
    "hold25693",
    "hold25694",
    "hold25695",
    "hold25696",
    "hold25697",
    "hold25699",
    "hold25700",
    "hold25702",
    "hold25705",
    "hold25706",
    "hold25707",
    "hold25709",
    "hold25710",
    "hold25711",
    "hold25714",
    "hold25716",
    "hold25719",
    "hold25720",
    "hold25722",
    "hold25724",
    "hold25728",
    "hold25729",
    "hold25731",
    "hold25732",
    "hold25735",
    "hold25738",
    "hold25740",
    "hold25742",
    "hold25743",
    "hold25745",
    "hold25747",
    "hold25749",
    "hold25752",
    "hold25754",
    "hold25755",
    "hold25756",
    "hold25758",
    "hold25759",
    "hold25761",
    "hold25763",
    "hold25764",
    "hold25768",
    "hold25769",
    "hold25771",
    "hold25772",
    "hold25773",
    "hold25775",
    "hold25776",
    "hold25777",
    "hold25778",
    "hold25780",
    "hold25781",
    "hold25783",
    "hold25785",
    "hold25787",
    "hold25788",
    "hold25789",
    "hold25791",
    "hold25793",
    "hold25795",
    "hold25797",
    "hold25798",
    "hold25799",
    "hold25800",
    "hold25810",
    "hold25816",
    "hold25820",
    "hold25823",
    "hold25830",
    "hold25833",
    "hold25834",
    "hold25839",
    "hold25843",
    "hold25844",
    "hold25849",
    "hold25850",
    "hold25852",
    "hold25853",
    "hold25854",
    "hold25855",
    "hold25861",
    "hold25862",
    "hold25863",
    "hold25865",
    "hold25867",
    "hold25873",
    "hold25875",
    "hold25877",
    "hold25879",
    "hold25880",
    "hold25882",
    "hold25883",
    "hold25886",
    "hold25889",
    "hold25891",
    "hold25892",
    "hold25894",
    "hold25895",
    "hold25896",
    "hold25899",
    "hold25901",
    "hold25904",
    "hold25908",
    "hold25910",
    "hold25911",
    "hold25912",
    "hold25913",
    "hold25914",
    "hold25916",
    "hold25918",
    "hold25919",
    "hold25922",
    "hold25925",
    "hold25926",
    "hold25929",
    "hold25932",
    "hold25933",
    "hold25934",
    "hold25938",
    "hold25942",
    "hold25947",
    "hold25948",
    "hold25953",
    "hold25954",
    "hold25957",
    "hold25959",
    "hold25961",
    "hold25962",
    "hold25963",
    "hold25967",
    "hold25968",
    "hold25970",
    "hold25973",
    "hold25974",
    "hold25975",
    "hold25977",
    "hold25978",
    "hold25981",
    "hold25984",
    "hold25986",
    "hold25987",
    "hold25988",
    "hold25990",
    "hold25992",
    "hold25994",
    "hold25995",
    "hold25999",
    "hold26001",
    "hold26004",
    "hold26005",
    "hold26008",
    "hold26010",
    "hold26011",
    "hold26012",
    "hold26013",
    "hold26014",
    "hold26015",
    "hold26018",
    "hold26019",
    "hold26021",
    "hold26024",
    "hold26025",
    "hold26028",
    "hold26031",
    "hold26032",
    "hold26033",
    "hold26034",
    "hold26035",
    "hold26037",
    "hold26039",
    "hold26040",
    "hold26041",
    "hold26042",
    "hold26043",
    "hold26046",
    "hold26048",
    "hold26051",
    "hold26053",
    "hold26054",
    "hold26055",
    "hold26059",
    "hold26060",
    "hold26062",
    "hold26064",
    "hold26067",
    "hold26069",
    "hold26071",
    "hold26073",
    "hold26078",
    "hold26079",
    "hold26083",
    "hold26085",
    "hold26086",
    "hold26087",
    "hold26088",
    "hold26091",
    "hold26093",
    "hold26094",
    "hold26096",
    "hold26101",
    "hold26102",
    "hold26103",
    "hold26107",
    "hold26108",
    "hold26109",
    "hold26110",
    "hold26112",
    "hold26114",
    "hold26117",
    "hold26121",
    "hold26122",
    "hold26123",
    "hold26124",
    "hold26125",
    "hold26126",
    "hold26127",
    "hold26131",
    "hold26133",
    "hold26135",
    "hold26138",
    "hold26140",
    "hold26142",
    "hold26143",
    "hold26144",
    "hold26145",
    "hold26147",
    "hold26148",
    "hold26151",
    "hold26152",
    "hold26153",
    "hold26156",
    "hold26157",
    "hold26158",
    "hold26161",
    "hold26162",
    "hold26164",
    "hold26165",
    "hold26166",
    "hold26167",
    "hold26169",
    "hold26171",
    "hold26173",
    "hold26176",
    "hold26178",
    "hold26180",
    "hold26181",
    "hold26182",
    "hold26183",
    "hold26184",
    "hold26186",
    "hold26187",
    "hold26188",
    "hold26191",
    "hold26192",
    "hold26194",
    "hold26195",
    "hold26196",
    "hold26197",
    "hold26199",
    "hold26200",
    "hold26201",
    "hold26203",
    "hold26205",
    "hold26206",
    "hold26208",
    "hold26210",
    "hold26214",
    "hold26215",
    "hold26216",
    "hold26217",
    "hold26219",
    "hold26221",
    "hold26222",
    "hold26223",
    "hold26224",
    "hold26225",
    "hold26227",
    "hold26228",
    "hold26230",
    "hold26231",
    "hold26232",
    "hold26233",
    "hold26235",
    "hold26236",
    "hold26237",
    "hold26238",
    "hold26239",
    "hold26240",
    "hold26242",
    "hold26243",
    "hold26244",
    "hold26246",
    "hold26248",
    "hold26249",
    "hold26253",
    "hold26255",
    "hold26256",
    "hold26258",
    "hold26259",
    "hold26260",
    "hold26263",
    "hold26264",
    "hold26266",
    "hold26267",
    "hold26270",
    "hold26271",
    "hold26272",
    "hold26273",
    "hold26274",
    "hold26276",
    "hold26277",
    "hold26280",
    "hold26281",
    "hold26283",
    "hold26287",
    "hold26288",
    "hold26290",
    "hold26291",
    "hold26292",
    "hold26293",
    "hold26294",
    "hold26295",
    "hold26296",
    "hold26298",
    "hold26302",
    "hold26304",
    "hold26305",
    "hold26308",
    "hold26313",
    "hold26314",
    "hold26316",
    "hold26317",
    "hold26319",
    "hold26321",
    "hold26322",
    "hold26324",
    "hold26325",
    "hold26326",
    "hold26327",
    "hold26330",
    "hold26332",
    "hold26333",
    "hold26334",
    "hold26336",
    "hold26338",
    "hold26339",
    "hold26340",
    "hold26341",
    "hold26342",
    "hold26344",
    "hold26346",
    "hold26348",
    "hold26349",
    "hold26350",
    "hold26351",
    "hold26354",
    "hold26355",
    "hold26356",
    "hold26357",
    "hold26358",
    "hold26360",
    "hold26361",
    "hold26362",
    "hold26363",
    "hold26364",
    "hold26369",
    "hold26371",
    "hold26373",
    "hold26374",
    "hold26375",
    "hold26376",
    "hold26378",
    "hold26379",
    "hold26381",
    "hold26383",
    "hold26385",
    "hold26386",
    "hold26387",
    "hold26388",
    "hold26389",
    "hold26390",
    "hold26391",
    "hold26392",
    "hold26393",
    "hold26394",
    "hold26395",
    "hold26396",
    "hold26397",
    "hold26398",
    "hold26399",
    "hold26400",
    "hold26401",
    "hold26403",
    "hold26404",
    "hold26405",
    "hold26406",
    "hold26407",
    "hold26408",
    "hold26409",
    "hold26410",
    "hold26411",
    "hold26414",
    "hold26415",
    "hold26416",
    "hold26418",
    "hold26419",
    "hold26421",
    "hold26422",
    "hold26423",
    "hold26425",
    "hold26426",
    "hold26427",
    "hold26428",
    "hold26430",
    "hold26432",
    "hold26433",
    "hold26434",
    "hold26435",
    "hold26436",
    "hold26438",
    "hold26439",
    "hold26440",
    "hold26441",
    "hold26442",
    "hold26444",
    "hold26445",
    "hold26448",
    "hold26449",
    "hold26450",
    "hold26451",
    "hold26453",
    "hold26454",
    "hold26455",
    "hold26456",
    "hold26457",
    "hold26458",
    "hold26460",
    "hold26461",
    "hold26462",
    "hold26463",
    "hold26464",
    "hold26465",
    "hold26466",
    "hold26467",
    "hold26468",
    "hold26469",
    "hold26470",
    "hold26472",
    "hold26473",
    "hold26475",
    "hold26476",
    "hold26477",
    "hold26478",
    "hold26479",
    "hold26480",
    "hold26481",
    "hold26482",
    "hold26484",
    "hold26486",
    "hold26489",
    "hold26490",
    "hold26491",
    "hold26492",
    "hold26493",
    "hold26495",
    "hold26496",
    "hold26497",
    "hold26499",
    "hold26500",
    "hold26501",
    "hold26502",
    "hold26503",
    "hold26505",
    "hold26506",
    "hold26507",
    "hold26508",
    "hold26510",
    "hold26512",
    "hold26513",
    "hold26515",
    "hold26518",
    "hold26519",
    "hold26520",
    "hold26521",
    "hold26522",
    "hold26523",
    "hold26524",
    "hold26525",
    "hold26526",
    "hold26527",
    "hold26528",
    "hold26530",
    "hold26532",
    "hold26533",
    "hold26534",
    "hold26535",
    "hold26536",
    "hold26537",
    "hold26538",
    "hold26539",
    "hold26540",
    "hold26543",
    "hold26545",
    "hold26547",
    "hold26548",
    "hold26549",
    "hold26550",
    "hold26551",
    "hold26552",
    "hold26553",
    "hold26554",
    "hold26555",
    "hold26557",
    "hold26560",
    "hold26564",
    "hold26567",
    "hold26574",
    "hold26576",
    "hold26577",
    "hold26579",
    "hold26581",
    "hold26591",
    "hold26593",
    "hold26594",
    "hold26601",
    "hold26604",
    "hold26608",
    "hold26611",
    "hold26615",
    "hold26617",
    "hold26632",
    "hold26635",
    "hold26638",
    "hold26640",
    "hold26642",
    "hold26644",
    "hold26645",
    "hold26646",
    "hold26648",
    "hold26649",
    "hold26651",
    "hold26654",
    "hold26655",
    "hold26658",
    "hold26662",
    "hold26666",
    "hold26671",
    "hold26674",
    "hold26676",
    "hold26679",
    "hold26680",
    "hold26682",
    "hold26683",
    "hold26689",
    "hold26691",
    "hold26692",
    "hold26693",
    "hold26699",
    "hold26704",
    "hold26710",
    "hold26715",
    "hold26718",
    "hold26722",
    "hold26725",
    "hold26727",
    "hold26729",
    "hold26731",
    "hold26732",
    "hold26737",
    "hold26738",
    "hold26739",
    "hold26740",
    "hold26741",
    "hold26743",
    "hold26755",
    "hold26757",
    "hold26759",
    "hold26761",
    "hold26762",
    "hold26764",
    "hold26765",
    "hold26766",
    "hold26767",
    "hold26768",
    "hold26769",
    "hold26771",
    "hold26772",
    "hold26773",
    "hold26776",
    "hold26778",
    "hold26779",
    "hold26781",
    "hold26784",
    "hold26787",
    "hold26788",
    "hold26790",
    "hold26791",
    "hold26792",
    "hold26794",
    "hold26795",
    "hold26798",
    "hold26800",
    "hold26801",
    "hold26802",
    "hold26803",
    "hold26804",
    "hold26808",
    "hold26809",
    "hold26810",
    "hold26812",
    "hold26813",
    "hold26815",
    "hold26816",
    "hold26817",
    "hold26819",
    "hold26820",
    "hold26821",
    "hold26822",
    "hold26823",
    "hold26824",
    "hold26825",
    "hold26826",
    "hold26827",
    "hold26829",
    "hold26830",
    "hold26831",
    "hold26832",
    "hold26834",
    "hold26835",
    "hold26836",
    "hold26837",
    "hold26838",
    "hold26839",
    "hold26841",
    "hold26843",
    "hold26846",
    "hold26847",
    "hold26852",
    "hold26854",
    "hold26858",
    "hold26859",
    "hold26860",
    "hold26864",
    "hold26865",
    "hold26866",
    "hold26869",
    "hold26870",
    "hold26872",
    "hold26874",
    "hold26876",
    "hold26877",
    "hold26880",
    "hold26881",
    "hold26883",
    "hold26885",
    "hold26886",
    "hold26887",
    "hold26889",
    "hold26895",
    "hold26896",
    "hold26897",
    "hold26900",
    "hold26901",
    "hold26905",
    "hold26908",
    "hold26911",
    "hold26913",
    "hold26914",
    "hold26917",
    "hold26918",
    "hold26921",
    "hold26926",
    "hold26933",
    "hold26936",
    "hold26940",
    "hold26941",
    "hold26943",
    "hold26945",
    "hold26949",
    "hold26957",
    "hold26958",
    "hold26960",
    "hold26962",
    "hold26963",
    "hold26964",
    "hold26965",
    "hold26966",
    "hold26967",
    "hold26972",
    "hold26973",
    "hold26974",
    "hold26975",
    "hold26976",
    "hold26978",
    "hold26979",
    "hold26980",
    "hold26981",
    "hold26982",
    "hold26983",
    "hold26984",
    "hold26989",
    "hold27806",
    "hold27807",
    "hold27808",
    "hold27810",
    "hold27811",
    "hold27813",
    "hold27814",
    "hold27817",
    "hold27818",
    "hold27820",
    "hold27821",
    "hold27823",
    "hold27824",
    "hold27827",
    "hold27828",
    "hold27829",
    "hold27831",
    "hold27832",
    "hold27833",
    "hold27834",
    "hold27836",
    "hold27837",
    "hold27838",
    "hold27839",
    "hold27840",
    "hold27843",
    "hold27844",
    "hold27845",
    "hold27846",
    "hold27847",
    "hold27849",
    "hold27850",
    "hold27851",
    "hold27852",
    "hold27853",
    "hold27854",
    "hold27855",
    "hold27856",
    "hold27858",
    "hold27859",
    "hold27861",
    "hold27862",
    "hold27864",
    "hold27867",
    "hold27869",
    "hold27871",
    "hold27872",
    "hold27873",
    "hold27874",
    "hold27875",
    "hold27877",
    "hold27881",
    "hold27887",
    # END removed hold buffers
]
reason = "ECO2 adds the spare groups, which change no function, and removes hold buffers that the routed paths do not need"

# ECO targets
# Added: 86 groups of 13 spares, about 1% of 1.2's 119,770 cells. Removed: at most every hold buffer on a
# register data input (2,127 by the stage's count). Rerouted: every net of a downsized cell (up to 3,000
# cells of three nets), the source net of each removed chain (1,114 chains), and the groups' tie and clock
# leaf nets.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 1300

[[goal]]
figure = "cells_removed"
max = 2130

[[goal]]
figure = "nets_rerouted"
max = 10400
