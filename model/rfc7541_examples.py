# RFC 7541, Appendix C

C3 = [
    ('828684410f7777772e6578616d706c652e636f6d',
     [(':method', 'GET'), (':scheme', 'http'), (':path', '/'), (':authority', 'www.example.com')]),
    ('828684be58086e6f2d6361636865',
     [(':method', 'GET'), (':scheme', 'http'), (':path', '/'), (':authority', 'www.example.com'),
      ('cache-control', 'no-cache')]),
    ('828785bf400a637573746f6d2d6b65790c637573746f6d2d76616c7565',
     [(':method', 'GET'), (':scheme', 'https'), (':path', '/index.html'), (':authority', 'www.example.com'),
      ('custom-key', 'custom-value')]),
]

C4 = [
    ('828684418cf1e3c2e5f23a6ba0ab90f4ff', C3[0][1]),
    ('828684be5886a8eb10649cbf', C3[1][1]),
    ('828785bf408825a849e95ba97d7f8925a849e95bb8e8b4bf', C3[2][1]),
]

RESPONSES = [
    [(':status', '302'), ('cache-control', 'private'), ('date', 'Mon, 21 Oct 2013 20:13:21 GMT'),
     ('location', 'https://www.example.com')],
    [(':status', '307'), ('cache-control', 'private'), ('date', 'Mon, 21 Oct 2013 20:13:21 GMT'),
     ('location', 'https://www.example.com')],
    [(':status', '200'), ('cache-control', 'private'), ('date', 'Mon, 21 Oct 2013 20:13:22 GMT'),
     ('location', 'https://www.example.com'), ('content-encoding', 'gzip'),
     ('set-cookie', 'foo=ASDJKHQKBZXOQWEOPIUAXQWEOIU; max-age=3600; version=1')],
]

C5 = [
    '4803333032580770726976617465611d4d6f6e2c203231204f637420323031332032303a31333a323120474d54'
    '6e1768747470733a2f2f7777772e6578616d706c652e636f6d',
    '4803333037c1c0bf',
    '88c1611d4d6f6e2c203231204f637420323031332032303a31333a323220474d54c05a04677a69707738666f6f'
    '3d4153444a4b48514b425a584f5157454f50495541585157454f49553b206d61782d6167653d333630303b2076'
    '657273696f6e3d31',
]

C6 = [
    '488264025885aec3771a4b6196d07abe941054d444a8200595040b8166e082a62d1bff6e919d29ad171863c78f'
    '0b97c8e9ae82ae43d3',
    '4883640effc1c0bf',
    '88c16196d07abe941054d444a8200595040b8166e084a62d1bffc05a839bd9ab77ad94e7821dd7f2e6c7b335df'
    'dfcd5b3960d5af27087f3672c1ab270fb5291f9587316065c003ed4ee5b1063d5007',
]
