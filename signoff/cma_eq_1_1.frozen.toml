# made by scripts/eco_frozen.py from the eco stage's list of removed cells (make eco-frozen)
[frozen]
start = "build/flow/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
reason = "fill and decap cells under the new cells are removed; each is listed"
except = [
  "DECAP_10264",
  "DECAP_10270",
  "DECAP_10319",
  "DECAP_10321",
  "DECAP_1066",
  "DECAP_10676",
  "DECAP_10677",
  "DECAP_1068",
  "DECAP_1069",
  "DECAP_10694",
  "DECAP_10695",
  "DECAP_10696",
  "DECAP_10697",
  "DECAP_10698",
  "DECAP_10699",
  "DECAP_1070",
  "DECAP_10700",
  "DECAP_10701",
  "DECAP_1071",
  "DECAP_10851",
  "DECAP_10852",
  "DECAP_10859",
  "DECAP_11223",
  "DECAP_11358",
  "DECAP_11359",
  "DECAP_11405",
  "DECAP_11406",
  "DECAP_11407",
  "DECAP_1228",
  "DECAP_1229",
  "DECAP_1231",
  "DECAP_1232",
  "DECAP_1233",
  "DECAP_1234",
  "DECAP_1235",
  "DECAP_1236",
  "DECAP_1237",
  "DECAP_1252",
  "DECAP_1253",
  "DECAP_1254",
  "DECAP_1255",
  "DECAP_1256",
  "DECAP_12564",
  "DECAP_1260",
  "DECAP_1261",
  "DECAP_1262",
  "DECAP_1263",
  "DECAP_1264",
  "DECAP_12642",
  "DECAP_12644",
  "DECAP_13815",
  "DECAP_13816",
  "DECAP_13817",
  "DECAP_1383",
  "DECAP_1384",
  "DECAP_1386",
  "DECAP_1387",
  "DECAP_1388",
  "DECAP_1389",
  "DECAP_1390",
  "DECAP_1391",
  "DECAP_1410",
  "DECAP_1411",
  "DECAP_1412",
  "DECAP_1413",
  "DECAP_1414",
  "DECAP_1415",
  "DECAP_1416",
  "DECAP_1417",
  "DECAP_1419",
  "DECAP_1420",
  "DECAP_1421",
  "DECAP_1422",
  "DECAP_1423",
  "DECAP_1424",
  "DECAP_1425",
  "DECAP_1426",
  "DECAP_1427",
  "DECAP_1428",
  "DECAP_1429",
  "DECAP_1430",
  "DECAP_1431",
  "DECAP_1432",
  "DECAP_14439",
  "DECAP_14485",
  "DECAP_14523",
  "DECAP_14550",
  "DECAP_14552",
  "DECAP_14553",
  "DECAP_1493",
  "DECAP_1494",
  "DECAP_1495",
  "DECAP_1496",
  "DECAP_1497",
  "DECAP_1498",
  "DECAP_1499",
  "DECAP_1500",
  "DECAP_1501",
  "DECAP_1502",
  "DECAP_1503",
  "DECAP_1504",
  "DECAP_1505",
  "DECAP_1506",
  "DECAP_1507",
  "DECAP_1508",
  "DECAP_1509",
  "DECAP_1510",
  "DECAP_1511",
  "DECAP_1513",
  "DECAP_1514",
  "DECAP_1515",
  "DECAP_15398",
  "DECAP_15399",
  "DECAP_15400",
  "DECAP_15903",
  "DECAP_15904",
  "DECAP_1592",
  "DECAP_1594",
  "DECAP_1595",
  "DECAP_15951",
  "DECAP_1596",
  "DECAP_1597",
  "DECAP_1598",
  "DECAP_1616",
  "DECAP_1617",
  "DECAP_1665",
  "DECAP_1666",
  "DECAP_1667",
  "DECAP_16852",
  "DECAP_16954",
  "DECAP_1700",
  "DECAP_1701",
  "DECAP_1708",
  "DECAP_1709",
  "DECAP_1710",
  "DECAP_1711",
  "DECAP_1712",
  "DECAP_17376",
  "DECAP_17377",
  "DECAP_17406",
  "DECAP_17407",
  "DECAP_17565",
  "DECAP_17598",
  "DECAP_18706",
  "DECAP_20103",
  "DECAP_20261",
  "DECAP_2038",
  "DECAP_2039",
  "DECAP_2042",
  "DECAP_2043",
  "DECAP_2044",
  "DECAP_2089",
  "DECAP_2090",
  "DECAP_2091",
  "DECAP_2143",
  "DECAP_21828",
  "DECAP_2186",
  "DECAP_2194",
  "DECAP_2195",
  "DECAP_2196",
  "DECAP_2197",
  "DECAP_22134",
  "DECAP_22135",
  "DECAP_22514",
  "DECAP_22656",
  "DECAP_22657",
  "DECAP_22658",
  "DECAP_22659",
  "DECAP_22660",
  "DECAP_22850",
  "DECAP_23085",
  "DECAP_23086",
  "DECAP_23087",
  "DECAP_23088",
  "DECAP_23090",
  "DECAP_23091",
  "DECAP_23092",
  "DECAP_23198",
  "DECAP_23199",
  "DECAP_23200",
  "DECAP_23410",
  "DECAP_23411",
  "DECAP_23593",
  "DECAP_23594",
  "DECAP_23709",
  "DECAP_23710",
  "DECAP_23780",
  "DECAP_23781",
  "DECAP_23782",
  "DECAP_23783",
  "DECAP_23784",
  "DECAP_23799",
  "DECAP_23800",
  "DECAP_23802",
  "DECAP_23938",
  "DECAP_23939",
  "DECAP_24154",
  "DECAP_24514",
  "DECAP_24515",
  "DECAP_24516",
  "DECAP_24517",
  "DECAP_24702",
  "DECAP_24703",
  "DECAP_28070",
  "DECAP_28142",
  "DECAP_28143",
  "DECAP_28144",
  "DECAP_28434",
  "DECAP_29284",
  "DECAP_29285",
  "DECAP_29286",
  "DECAP_2964",
  "DECAP_29681",
  "DECAP_29850",
  "DECAP_29851",
  "DECAP_29852",
  "DECAP_29855",
  "DECAP_29856",
  "DECAP_29857",
  "DECAP_29858",
  "DECAP_30060",
  "DECAP_30275",
  "DECAP_30276",
  "DECAP_30277",
  "DECAP_30278",
  "DECAP_30279",
  "DECAP_30280",
  "DECAP_30281",
  "DECAP_30282",
  "DECAP_30379",
  "DECAP_30380",
  "DECAP_30691",
  "DECAP_30719",
  "DECAP_30723",
  "DECAP_30724",
  "DECAP_30725",
  "DECAP_30726",
  "DECAP_30727",
  "DECAP_31379",
  "DECAP_31459",
  "DECAP_31763",
  "DECAP_31764",
  "DECAP_31925",
  "DECAP_32027",
  "DECAP_32029",
  "DECAP_32030",
  "DECAP_32510",
  "DECAP_32518",
  "DECAP_32519",
  "DECAP_32616",
  "DECAP_32802",
  "DECAP_32803",
  "DECAP_33544",
  "DECAP_33545",
  "DECAP_33548",
  "DECAP_33764",
  "DECAP_33765",
  "DECAP_35222",
  "DECAP_35705",
  "DECAP_35754",
  "DECAP_35841",
  "DECAP_36009",
  "DECAP_36015",
  "DECAP_36016",
  "DECAP_36645",
  "DECAP_36820",
  "DECAP_36831",
  "DECAP_37231",
  "DECAP_37581",
  "DECAP_37582",
  "DECAP_38232",
  "DECAP_38487",
  "DECAP_39027",
  "DECAP_39034",
  "DECAP_39141",
  "DECAP_39142",
  "DECAP_39143",
  "DECAP_39402",
  "DECAP_39405",
  "DECAP_39519",
  "DECAP_4043",
  "DECAP_4044",
  "DECAP_40906",
  "DECAP_40996",
  "DECAP_40999",
  "DECAP_41001",
  "DECAP_41002",
  "DECAP_4114",
  "DECAP_4115",
  "DECAP_41355",
  "DECAP_41356",
  "DECAP_42294",
  "DECAP_42296",
  "DECAP_43232",
  "DECAP_43233",
  "DECAP_43234",
  "DECAP_43235",
  "DECAP_43236",
  "DECAP_43237",
  "DECAP_43238",
  "DECAP_43590",
  "DECAP_44295",
  "DECAP_44503",
  "DECAP_44504",
  "DECAP_4467",
  "DECAP_4468",
  "DECAP_4469",
  "DECAP_44881",
  "DECAP_44883",
  "DECAP_44884",
  "DECAP_45064",
  "DECAP_45404",
  "DECAP_45870",
  "DECAP_46832",
  "DECAP_46834",
  "DECAP_46879",
  "DECAP_46880",
  "DECAP_46881",
  "DECAP_46883",
  "DECAP_47720",
  "DECAP_47721",
  "DECAP_47722",
  "DECAP_4796",
  "DECAP_48070",
  "DECAP_48073",
  "DECAP_48827",
  "DECAP_48909",
  "DECAP_48910",
  "DECAP_49110",
  "DECAP_49111",
  "DECAP_49128",
  "DECAP_49132",
  "DECAP_49184",
  "DECAP_5347",
  "DECAP_5348",
  "DECAP_5349",
  "DECAP_5350",
  "DECAP_5351",
  "DECAP_5385",
  "DECAP_5386",
  "DECAP_5425",
  "DECAP_546",
  "DECAP_548",
  "DECAP_549",
  "DECAP_5498",
  "DECAP_550",
  "DECAP_5500",
  "DECAP_551",
  "DECAP_6130",
  "DECAP_6131",
  "DECAP_6132",
  "DECAP_6133",
  "DECAP_6134",
  "DECAP_6135",
  "DECAP_6136",
  "DECAP_6137",
  "DECAP_6140",
  "DECAP_6141",
  "DECAP_6142",
  "DECAP_6143",
  "DECAP_6144",
  "DECAP_6145",
  "DECAP_6189",
  "DECAP_6195",
  "DECAP_6197",
  "DECAP_6236",
  "DECAP_6237",
  "DECAP_6252",
  "DECAP_6256",
  "DECAP_6257",
  "DECAP_6287",
  "DECAP_6289",
  "DECAP_6334",
  "DECAP_6335",
  "DECAP_6336",
  "DECAP_6339",
  "DECAP_6340",
  "DECAP_6512",
  "DECAP_6513",
  "DECAP_6523",
  "DECAP_6524",
  "DECAP_6526",
  "DECAP_6552",
  "DECAP_6553",
  "DECAP_6554",
  "DECAP_6555",
  "DECAP_6557",
  "DECAP_6558",
  "DECAP_657",
  "DECAP_658",
  "DECAP_660",
  "DECAP_6716",
  "DECAP_6719",
  "DECAP_6747",
  "DECAP_6748",
  "DECAP_6749",
  "DECAP_675",
  "DECAP_676",
  "DECAP_6769",
  "DECAP_677",
  "DECAP_6771",
  "DECAP_6772",
  "DECAP_678",
  "DECAP_679",
  "DECAP_6814",
  "DECAP_6848",
  "DECAP_6852",
  "DECAP_7479",
  "DECAP_7480",
  "DECAP_7481",
  "DECAP_7523",
  "DECAP_7524",
  "DECAP_796",
  "DECAP_797",
  "DECAP_798",
  "DECAP_799",
  "DECAP_8691",
  "DECAP_8868",
  "DECAP_8869",
  "DECAP_8894",
  "DECAP_8895",
  "DECAP_8901",
  "DECAP_9035",
  "DECAP_9693",
  "DECAP_9694",
  "FILLER_164_1156",
  "FILLER_164_1164",
  "FILLER_164_1168",
  "FILLER_165_1299",
  "FILLER_165_1307",
  "FILLER_166_1156",
  "FILLER_166_1164",
  "FILLER_166_1168",
  "FILLER_166_1305",
  "FILLER_166_1313",
  "FILLER_169_1309",
  "FILLER_170_1296",
  "FILLER_170_1304",
  "FILLER_170_1312",
  "FILLER_172_1299",
  "FILLER_172_1307",
  "FILLER_175_1176",
  "FILLER_175_1184",
  "FILLER_175_1245",
  "FILLER_176_1291",
  "FILLER_177_1269",
  "FILLER_177_1277",
  "FILLER_177_1285",
  "FILLER_177_1301",
  "FILLER_177_1309",
  "FILLER_178_1219",
  "FILLER_178_1227",
  "FILLER_180_1263",
  "FILLER_180_1271",
  "FILLER_180_1279",
  "FILLER_186_1231",
  "FILLER_186_1239",
  "FILLER_186_1247",
  "FILLER_186_1291",
  "FILLER_186_1315",
  "FILLER_219_1167",
  "FILLER_219_1175",
  "FILLER_219_1183",
  "FILLER_220_1212",
  "FILLER_220_1220",
  "FILLER_221_1192",
  "FILLER_224_1239",
  "FILLER_224_1247",
  "FILLER_227_1318",
  "FILLER_227_1337",
  "FILLER_229_1329",
  "FILLER_229_1337",
  "FILLER_234_1313",
  "FILLER_234_1321",
  "FILLER_235_1337",
  "FILLER_235_1345",
  "FILLER_235_1353",
  "FILLER_235_1361",
  "FILLER_235_1369",
  "FILLER_235_1377",
  "FILLER_243_1378",
  "FILLER_244_1295",
  "FILLER_244_1338",
  "FILLER_247_1401",
  "FILLER_248_1378",
  "FILLER_248_1423",
  "FILLER_249_1299",
  "FILLER_251_1267",
  "FILLER_251_1319",
  "FILLER_251_1359",
  "FILLER_253_1378",
  "FILLER_255_1367",
  "FILLER_256_1271",
  "FILLER_258_1263",
  "FILLER_258_1395",
  "FILLER_259_1379",
  "FILLER_260_1342",
  "FILLER_262_1368",
  "FILLER_264_1385",
  "FILLER_265_1471",
  "FILLER_266_1468",
  "FILLER_267_1439",
  "FILLER_268_1368",
  "FILLER_268_1409",
  "FILLER_271_1339",
  "FILLER_271_1449",
  "FILLER_275_1341",
  "FILLER_275_1362",
  "FILLER_278_1323",
  "FILLER_278_1331",
  "FILLER_278_1339",
  "FILLER_278_1347",
  "FILLER_278_1351",
  "FILLER_278_1359",
  "FILLER_278_1367",
  "FILLER_278_1375",
  "FILLER_278_1383",
  "FILLER_278_1391",
  "FILLER_278_1399",
  "FILLER_278_1411",
  "FILLER_278_1419",
  "FILLER_278_1427",
  "FILLER_278_1435",
  "FILLER_279_1321",
  "FILLER_279_1332",
  "FILLER_279_1336",
  "FILLER_279_1344",
  "FILLER_279_1352",
  "FILLER_279_1381",
  "FILLER_279_1389",
  "FILLER_279_1397",
  "FILLER_279_1405",
  "FILLER_279_1413",
  "FILLER_279_1417",
  "FILLER_279_1428",
  "FILLER_279_1441",
  "FILLER_279_1449",
  "FILLER_279_1457",
  "FILLER_279_1465",
  "FILLER_279_1473",
  "FILLER_279_1481",
  "FILLER_280_1325",
  "FILLER_280_1333",
  "FILLER_280_1341",
  "FILLER_280_1349",
  "FILLER_280_1351",
  "FILLER_280_1359",
  "FILLER_280_1367",
  "FILLER_280_1375",
  "FILLER_280_1383",
  "FILLER_280_1391",
  "FILLER_280_1399",
  "FILLER_280_1407",
  "FILLER_280_1411",
  "FILLER_280_1419",
  "FILLER_280_1427",
  "FILLER_280_1435",
  "FILLER_280_1443",
  "FILLER_280_1451",
  "FILLER_280_1459",
  "FILLER_280_1471",
  "FILLER_281_1321",
  "FILLER_281_1329",
  "FILLER_281_1337",
  "FILLER_281_1345",
  "FILLER_281_1353",
  "FILLER_281_1381",
  "FILLER_281_1389",
  "FILLER_281_1397",
  "FILLER_281_1405",
  "FILLER_281_1413",
  "FILLER_281_1421",
  "FILLER_281_1429",
  "FILLER_281_1437",
  "FILLER_281_1441",
  "FILLER_281_1449",
  "FILLER_281_1457",
  "FILLER_281_1465",
  "FILLER_282_1403",
  "FILLER_282_1407",
  "FILLER_282_1411",
  "FILLER_282_1419",
  "FILLER_282_1427",
  "FILLER_282_1435",
  "FILLER_282_1443",
  "FILLER_282_1451",
  "FILLER_282_1459",
  "FILLER_282_1467",
  "FILLER_283_1396",
  "FILLER_283_1404",
  "FILLER_283_1412",
  "FILLER_283_1420",
  "FILLER_283_1428",
  "FILLER_283_1436",
  "FILLER_283_1441",
  "FILLER_283_1449",
  "FILLER_283_1457",
  "FILLER_283_1465",
  "FILLER_284_1411",
  "FILLER_284_1419",
  "FILLER_284_1427",
  "FILLER_284_1435",
  "FILLER_284_1443",
  "FILLER_285_1405",
  "FILLER_285_1413",
  "FILLER_285_1421",
  "FILLER_285_1429",
  "FILLER_286_1351",
  "FILLER_286_1359",
  "FILLER_286_1367",
  "FILLER_286_1375",
  "FILLER_286_1383",
  "FILLER_286_1391",
  "FILLER_286_1399",
  "FILLER_286_1411",
  "FILLER_286_1419",
  "FILLER_286_1427",
  "FILLER_286_1435",
  "FILLER_287_1353",
  "FILLER_287_1361",
  "FILLER_287_1369",
  "FILLER_287_1377",
  "FILLER_287_1381",
  "FILLER_287_1389",
  "FILLER_287_1397",
  "FILLER_287_1405",
  "FILLER_288_1351",
  "FILLER_288_1359",
  "FILLER_288_1367",
  "FILLER_288_1375",
  "FILLER_288_1383",
  "FILLER_288_1391",
  "FILLER_288_1399",
  "FILLER_288_1407",
  "FILLER_288_1411",
  "FILLER_288_1419",
  "FILLER_288_1427",
  "FILLER_288_1435",
  "FILLER_288_1451",
  "FILLER_289_1345",
  "FILLER_289_1353",
  "FILLER_289_1361",
  "FILLER_289_1369",
  "FILLER_289_1377",
  "FILLER_289_1381",
  "FILLER_289_1389",
  "FILLER_289_1397",
  "FILLER_289_1405",
  "FILLER_291_1345",
  "FILLER_291_1353",
  "FILLER_306_1503",
  "FILLER_306_1511",
  "FILLER_309_1509",
  "FILLER_309_1517",
  "FILLER_370_1443",
  "FILLER_370_1447",
  "FILLER_372_1435",
  "FILLER_372_1443",
  "FILLER_380_1311",
  "FILLER_517_2241",
]
