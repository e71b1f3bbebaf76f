models/fakeram_256x64.v
models/fakeram7_128x64.v
