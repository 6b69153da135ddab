7e1e96bdc7352f909392af7da3e26529798545c7a015164a709097c52f2e768f  build/dbc_part/final.def
5c5ce229e3f6ae4d51713e60fd7f43cb618285c4ec5f5d5d097695aaf4317332  build/dbc_part/final.v
20855170e43f42f10425a8cf74c336b4439404db1d44db7bec4b41517e9ea228  build/dbc_part/final.gds
bdbadd7a4b9a064e5793284bcdfa5e28a20f36d657ce2cb61bf77b1fc396859a  build/dbc_top/final.def
042330917a803ac1c51b91ff620bea2dedc136a7348365c456e4005707d34deb  build/dbc_top/final.v
fb5cab4fdb9fa7eba250505257cfb971379832648645f2409274e07853cd32a9  build/dbc_top/final.gds
