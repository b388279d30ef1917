# Made by model/vectors.py for the last_injection run. Remake with `make eco1-vectors`.
turns 30
contexts 32
window 16
seed 1592590348
bunch 21 40 32271 -16134
bunch 30 56 31392 -16222
bunch 41 64 31309 -16326
bunch 50 -63 32074 -16286
bunch 70 -78 32278 -16232
bunch 90 54 32138 -16153
bunch 110 78 31807 -16144
bunch 117 -66 31371 -16305
bunch 130 -13 32454 -16321
bunch 161 79 32590 -16266
bunch 171 50 32318 -16183
bunch 188 44 32485 -16239
bunch 230 17 32494 -16286
bunch 240 -32 31562 -16328
bunch 255 -25 32451 -16316
bunch 260 -57 31070 -16171
bunch 261 23 32379 -16155
bunch 262 -54 31289 -16221
bunch 263 33 32523 -16295
bunch 264 -58 31378 -16298
bunch 265 48 32300 -16201
bunch 266 12 32106 -16313
bunch 267 -37 32336 -16255
bunch 268 23 31360 -16323
bunch 269 28 32369 -16236
bunch 270 -56 32611 -16292
bunch 271 52 32402 -16240
bunch 272 -21 31887 -16325
bunch 273 13 32027 -16034
bunch 274 26 32051 -16277
bunch 275 -15 32625 -16329
bunch 276 47 31409 -16088
bunch 277 -2 32168 -15994
bunch 278 -38 32594 -16265
bunch 279 -56 32246 -16202
bunch 280 34 32580 -16317
bunch 281 -8 31582 -16079
bunch 282 -55 32553 -16299
bunch 283 14 32136 -16291
bunch 284 33 31680 -16284
bunch 285 -46 31784 -16327
bunch 286 -58 31986 -16327
bunch 287 -48 32149 -16096
bunch 288 -26 31779 -16277
bunch 289 26 32504 -16202
bunch 301 -21 32126 -16228
inject 0 260 228 -2
inject 0 261 194 20
inject 0 262 190 8
inject 0 263 205 15
inject 0 264 225 -14
inject 0 265 164 7
inject 0 266 157 14
inject 0 267 200 -11
inject 0 268 215 -21
inject 0 269 173 -3
inject 0 270 203 29
inject 0 271 202 -5
inject 0 272 222 -7
inject 0 273 226 5
inject 0 274 217 -3
inject 0 275 162 -3
inject 0 276 175 2
inject 0 277 174 -20
inject 0 278 192 28
inject 0 279 158 4
inject 0 280 175 11
inject 0 281 165 22
inject 0 282 258 -23
inject 0 283 186 13
inject 0 284 158 11
inject 0 285 254 21
inject 0 286 173 2
inject 0 287 171 10
inject 0 288 172 -28
inject 0 289 165 -17
inject 1 50 246 -277
inject 2 21 358 -88
inject 2 90 413 -116
inject 2 161 208 -90
inject 2 230 212 129
inject 2 301 228 -28
inject 4 41 240 -118
inject 4 117 207 210
inject 4 188 379 -270
inject 4 255 361 163
inject 7 30 310 -157
inject 10 70 379 88
inject 13 110 341 70
inject 19 130 248 -35
inject 23 171 326 211
inject 24 240 327 115
setup 018 00009488
setup 01c 0000a1b8
setup 00c 000000c8
setup 010 00000004
setup 014 00000010
setup 020 00000084
setup 004 00000001
fill 21 00008000
fill 30 00008000
fill 41 00008000
fill 50 00008000
fill 70 00008000
fill 90 00008000
fill 110 00008000
fill 117 00008000
fill 130 00008000
fill 161 00008000
fill 171 00008000
fill 188 00008000
fill 230 00008000
fill 240 00008000
fill 255 00008000
fill 260 0000846c
fill 263 00008403
fill 266 00008310
fill 269 0000835c
fill 272 00008452
fill 275 0000832a
fill 278 000083c3
fill 281 00008336
fill 284 0000831a
fill 287 00008352
fill 301 00008000
at 1 53 lastread 1 50 0 2150761634
at 1 100 read 100 2150761634 4294967295
at 1 101 read 64 1 4294967295
at 2 24 lastread 2 21 2150761634 2148861684
at 2 94 lastread 2 90 2148861684 2153383945
at 2 163 lastread 2 161 2153383945 2158035979
at 2 233 lastread 2 230 2158035979 2162558002
at 2 304 lastread 2 301 2162558002 2167211123
at 3 1 fill 21 34563
at 3 30 fill 50 33990
at 3 70 fill 90 34845
at 3 110 read 100 2167211123 4294967295
at 3 111 read 64 6 4294967295
at 3 141 fill 161 33804
at 3 210 fill 230 33832
at 3 281 fill 301 33905
at 4 44 lastread 4 41 2167211123 2150171821
at 4 119 lastread 4 117 2150171821 2155152410
at 4 191 lastread 4 188 2155152410 2159806261
at 4 257 lastread 4 255 2159806261 2164197160
at 5 10 read 100 2164197160 4294967295
at 5 11 read 64 10 4294967295
at 5 21 fill 41 33977
at 5 97 fill 117 33795
at 5 168 fill 188 34671
at 5 235 fill 255 34567
at 6 100 write 4 9
at 6 150 read 100 0 4294967295
at 6 151 read 64 0 4294967295
at 7 32 lastread 7 30 0 2149451263
at 7 100 read 100 2149451263 4294967295
at 7 101 read 64 1 4294967295
at 8 10 fill 30 34323
at 8 100 write 100 4294967295
at 8 120 read 100 2149451263 4294967295
at 8 121 read 64 1 4294967295
at 8 130 read 4 1 4294967295
at 9 100 reset 2 1200 1
at 9 115 read 100 2149451263 4294967295
at 9 116 read 64 1 4294967295
at 9 125 read 4 0 4294967295
at 9 140 setup
at 10 73 lastread 10 70 2149451263 2152073065
at 10 150 read 100 2152073065 4294967295
at 10 151 read 64 2 4294967295
at 11 50 fill 70 34639
at 11 200 reset 4 2100 1
at 12 20 read 100 2152073065 4294967295
at 12 21 read 64 2 4294967295
at 12 150 reset 8 1500 1
at 12 170 read 100 2152073065 4294967295
at 12 171 read 64 2 4294967295
at 13 114 lastread 13 110 2152073065 2154694343
at 13 200 read 100 2154694343 4294967295
at 13 201 read 64 3 4294967295
at 14 100 reset 1 2500 1
at 15 150 read 100 0 4294967295
at 15 151 read 64 0 4294967295
at 15 200 fill 130 32768
at 15 200 fill 171 32768
at 15 200 fill 240 32768
at 19 133 lastread 19 130 0 2156004563
at 19 200 read 100 2156004563 4294967295
at 19 201 read 64 1 4294967295
at 20 100 reset 15 1300 1
at 20 110 setup
at 22 20 read 100 0 4294967295
at 22 21 read 64 0 4294967295
at 22 60 fill 171 32768
at 22 60 fill 240 32768
at 23 174 lastread 23 171 0 2158691987
at 23 250 read 100 2158691987 4294967295
at 23 251 read 64 1 4294967295
at 24 151 fill 171 34431
at 24 243 lastread 24 240 2158691987 2163213937
at 25 10 read 100 2163213937 4294967295
at 25 11 read 64 2 4294967295
at 25 220 fill 240 34400
at 26 100 write 4 0
skip 14 15
skip 20 21
skipslots 11 190 204
veto 21 2 5
veto 30 7 10
veto 41 4 7
veto 50 1 4
veto 70 10 13
veto 90 2 5
veto 110 13 13
veto 117 4 7
veto 130 19 19
veto 161 2 5
veto 171 23 26
veto 188 4 7
veto 205 11 11
veto 206 11 11
veto 207 11 11
veto 208 11 11
veto 209 11 11
veto 210 11 11
veto 211 11 11
veto 212 11 11
veto 213 11 11
veto 214 11 11
veto 215 11 11
veto 216 11 11
veto 217 11 11
veto 218 11 11
veto 219 11 11
veto 220 11 11
veto 221 11 11
veto 222 11 11
veto 223 11 11
veto 224 11 11
veto 225 11 11
veto 226 11 11
veto 227 11 11
veto 228 11 11
veto 229 11 11
veto 230 2 5
veto 230 11 11
veto 231 11 11
veto 232 11 11
veto 233 11 11
veto 234 11 11
veto 235 11 11
veto 236 11 11
veto 237 11 11
veto 238 11 11
veto 239 11 11
veto 240 11 11
veto 240 24 26
veto 241 11 11
veto 242 11 11
veto 243 11 11
veto 244 11 11
veto 245 11 11
veto 246 11 11
veto 247 11 11
veto 248 11 11
veto 249 11 11
veto 250 11 11
veto 251 11 11
veto 252 11 11
veto 253 11 11
veto 254 11 11
veto 255 4 7
veto 255 11 11
veto 256 11 11
veto 257 11 11
veto 258 11 11
veto 259 11 11
veto 260 11 11
veto 261 11 11
veto 262 11 11
veto 263 11 11
veto 264 11 11
veto 265 11 11
veto 266 11 11
veto 267 11 11
veto 268 11 11
veto 269 11 11
veto 270 11 11
veto 271 11 11
veto 272 11 11
veto 273 11 11
veto 274 11 11
veto 275 11 11
veto 276 11 11
veto 277 11 11
veto 278 11 11
veto 279 11 11
veto 280 11 11
veto 281 11 11
veto 282 11 11
veto 283 11 11
veto 284 11 11
veto 285 11 11
veto 286 11 11
veto 287 11 11
veto 288 11 11
veto 289 11 11
veto 290 11 11
veto 291 11 11
veto 292 11 11
veto 293 11 11
veto 294 11 11
veto 295 11 11
veto 296 11 11
veto 297 11 11
veto 298 11 11
veto 299 11 11
veto 300 11 11
veto 301 2 5
veto 301 11 11
veto 302 11 11
veto 303 11 11
veto 304 11 11
veto 305 11 11
veto 306 11 11
veto 307 11 11
veto 308 11 11
veto 309 11 11
veto 310 11 11
veto 311 11 11
veto 312 11 11
veto 313 11 11
veto 314 11 11
veto 315 11 11
veto 316 11 11
veto 317 11 11
veto 318 11 11
veto 319 11 11
veto 320 11 11
veto 321 11 11
veto 322 11 11
veto 323 11 11
veto 324 11 11
veto 325 11 11
veto 326 11 11
veto 327 11 11
veto 328 11 11
veto 329 11 11
late 205 11 11
late 206 11 11
late 207 11 11
late 208 11 11
late 209 11 11
late 210 11 11
late 211 11 11
late 212 11 11
late 213 11 11
late 214 11 11
late 215 11 11
late 216 11 11
late 217 11 11
late 218 11 11
late 219 11 11
late 220 11 11
late 221 11 11
late 222 11 11
late 223 11 11
late 224 11 11
late 225 11 11
late 226 11 11
late 227 11 11
late 228 11 11
late 229 11 11
late 230 11 11
late 231 11 11
late 232 11 11
late 233 11 11
late 234 11 11
late 235 11 11
late 236 11 11
late 237 11 11
late 238 11 11
late 239 11 11
late 240 11 11
late 241 11 11
late 242 11 11
late 243 11 11
late 244 11 11
late 245 11 11
late 246 11 11
late 247 11 11
late 248 11 11
late 249 11 11
late 250 11 11
late 251 11 11
late 252 11 11
late 253 11 11
late 254 11 11
late 255 11 11
late 256 11 11
late 257 11 11
late 258 11 11
late 259 11 11
late 260 11 11
late 261 11 11
late 262 11 11
late 263 11 11
late 264 11 11
late 265 11 11
late 266 11 11
late 267 11 11
late 268 11 11
late 269 11 11
late 270 11 11
late 271 11 11
late 272 11 11
late 273 11 11
late 274 11 11
late 275 11 11
late 276 11 11
late 277 11 11
late 278 11 11
late 279 11 11
late 280 11 11
late 281 11 11
late 282 11 11
late 283 11 11
late 284 11 11
late 285 11 11
late 286 11 11
late 287 11 11
late 288 11 11
late 289 11 11
late 290 11 11
late 291 11 11
late 292 11 11
late 293 11 11
late 294 11 11
late 295 11 11
late 296 11 11
late 297 11 11
late 298 11 11
late 299 11 11
late 300 11 11
late 301 11 11
late 302 11 11
late 303 11 11
late 304 11 11
late 305 11 11
late 306 11 11
late 307 11 11
late 308 11 11
late 309 11 11
late 310 11 11
late 311 11 11
late 312 11 11
late 313 11 11
late 314 11 11
late 315 11 11
late 316 11 11
late 317 11 11
late 318 11 11
late 319 11 11
late 320 11 11
late 321 11 11
late 322 11 11
late 323 11 11
late 324 11 11
late 325 11 11
late 326 11 11
late 327 11 11
late 328 11 11
late 329 11 11
expect 040 00000002 ffffffff
expect 044 00000000 ffffffff
expect 048 00000000 ffffffff
expect 04c 00000000 ffffffff
expect 008 00000000 0000007e
expect 060 00000000 0000007f
expect 064 80f00671 ffffffff
