# Made by model/vectors.py for the veto_controls run. Remake with `make eco1-vectors`.
turns 44
contexts 32
window 16
seed 1592590347
bunch 100 21 32550 -16309
bunch 101 0 31503 -16329
bunch 102 40 32516 -16292
bunch 103 -52 32325 -16299
bunch 104 28 31704 -16325
bunch 105 52 31104 -16313
bunch 106 9 32257 -16327
bunch 107 -13 32604 -16327
bunch 108 43 31531 -16125
bunch 109 -9 32556 -16313
bunch 110 50 32277 -16056
bunch 111 26 32509 -16205
bunch 112 54 31894 -16327
bunch 113 11 32602 -16296
bunch 114 53 32535 -16326
bunch 115 4 32446 -16327
bunch 116 -57 31067 -16268
bunch 117 3 32557 -16312
bunch 118 6 32607 -16300
bunch 119 19 31955 -16295
bunch 120 46 31849 -16303
bunch 121 -29 31682 -16326
bunch 122 39 32628 -16319
bunch 123 6 32299 -16055
bunch 124 34 32307 -16329
bunch 125 -12 31368 -16286
bunch 126 11 31179 -16227
bunch 127 1 31578 -16316
bunch 128 24 32445 -16321
bunch 129 -52 32153 -16190
bunch 130 35 31370 -16329
bunch 131 23 32488 -16170
bunch 132 -33 31473 -16040
bunch 133 16 31607 -16323
bunch 134 1 32191 -16324
bunch 135 38 32026 -16238
bunch 136 31 32172 -16160
bunch 137 49 31992 -16305
bunch 138 43 32428 -16272
bunch 139 -37 32528 -16270
bunch 150 -5 32350 -16181
bunch 200 3 32563 -16293
bunch 231 -34 31372 -16303
bunch 262 -69 32523 -16314
bunch 280 -50 32095 -16171
bunch 293 -78 31419 -16316
bunch 300 65 31397 -16270
bunch 310 0 32470 -16310
inject 0 100 186 0
inject 0 101 253 2
inject 0 102 150 -30
inject 0 103 168 20
inject 0 104 155 -3
inject 0 105 202 9
inject 0 106 213 14
inject 0 107 152 -21
inject 0 108 152 -1
inject 0 109 212 -21
inject 0 110 254 -15
inject 0 111 252 27
inject 0 112 224 16
inject 0 113 255 -6
inject 0 114 218 -4
inject 0 115 199 -10
inject 0 116 256 -25
inject 0 117 150 1
inject 0 118 178 6
inject 0 119 164 -19
inject 0 120 192 -8
inject 0 121 163 -20
inject 0 122 204 -7
inject 0 123 234 -15
inject 0 124 225 -30
inject 0 125 235 -15
inject 0 126 158 -2
inject 0 127 157 23
inject 0 128 187 -28
inject 0 129 193 11
inject 0 130 243 0
inject 0 131 217 28
inject 0 132 257 -7
inject 0 133 248 -3
inject 0 134 189 -22
inject 0 135 242 -30
inject 0 136 153 -14
inject 0 137 224 -4
inject 0 138 167 -22
inject 0 139 153 11
inject 2 280 367 -12
inject 6 200 301 205
inject 6 231 247 86
inject 7 262 354 216
inject 7 293 299 175
inject 9 300 244 -62
inject 16 310 390 -258
inject 20 150 409 215
setup 018 00009488
setup 01c 0000a1b8
setup 00c 000000c8
setup 010 00000006
setup 014 00000010
setup 020 00000084
setup 004 00000001
fill 100 00008000
fill 101 00008000
fill 102 00008000
fill 103 00008000
fill 104 00008000
fill 105 00008000
fill 106 00008000
fill 107 00008000
fill 108 00008000
fill 109 00008000
fill 110 00008000
fill 111 00008000
fill 112 00008000
fill 113 00008000
fill 114 00008000
fill 115 00008000
fill 116 00008000
fill 117 00008000
fill 118 00008000
fill 119 00008000
fill 120 00008000
fill 121 00008000
fill 122 00008000
fill 123 00008000
fill 124 00008000
fill 125 00008000
fill 126 00008000
fill 127 00008000
fill 128 00008000
fill 129 00008000
fill 130 00008000
fill 131 00008000
fill 132 00008000
fill 133 00008000
fill 134 00008000
fill 135 00008000
fill 136 00008000
fill 137 00008000
fill 138 00008000
fill 139 00008000
fill 150 00008000
fill 200 00008000
fill 231 00008000
fill 262 00008000
fill 280 00008000
fill 293 00008000
fill 300 00008000
fill 310 00008000
at 2 250 write 4 17
at 2 265 read 4 17 4294967295
at 3 60 write 4 1
at 3 75 read 4 1 4294967295
at 4 120 write 4 33
at 4 135 read 4 33 4294967295
at 4 260 fill 280 34605
at 5 130 write 4 1
at 5 145 read 4 1 4294967295
at 6 202 write 4 33
at 6 233 write 4 1
at 7 265 write 4 33
at 7 296 write 4 1
at 8 180 fill 200 34240
at 8 211 fill 231 33997
at 9 242 fill 262 34514
at 9 273 fill 293 34243
at 10 20 write 4 33
at 10 35 read 4 33 4294967295
at 11 280 fill 300 33991
at 12 100 write 4 1
at 12 115 read 4 1 4294967295
at 17 5 write 4 33
at 17 20 read 4 33 4294967295
at 18 290 read 3288 33587200 4286578688
at 19 290 fill 310 34737
at 20 153 write 4 49
at 20 180 write 4 33
at 20 195 read 4 33 4294967295
at 21 100 read 100 2157316138 4294967295
at 21 101 read 64 168 4294967295
at 22 130 fill 150 34818
at 23 50 write 4 1
at 23 65 read 4 1 4294967295
at 24 250 write 4 49
at 24 265 read 4 49 4294967295
at 25 250 write 4 33
at 25 265 read 4 33 4294967295
at 28 200 reset 4 2100 1
at 29 150 read 8 2 2
at 30 60 write 4 49
at 30 75 read 4 49 4294967295
at 30 200 reset 4 2100 1
at 31 60 write 4 17
at 31 75 read 4 17 4294967295
at 31 150 reset 8 1500 1
at 33 40 write 4 49
at 33 55 read 4 49 4294967295
at 33 160 reset 2 1200 1
at 33 175 read 4 0 4294967295
at 33 185 setup
at 34 200 read 100 2156593901 4294967295
at 34 201 read 64 248 4294967295
at 35 40 write 4 17
at 35 55 read 4 17 4294967295
at 35 200 reset 1 2500 1
at 37 20 read 4 17 4294967295
at 37 40 read 100 0 4294967295
at 37 41 read 64 0 4294967295
at 37 100 write 4 1
at 37 115 read 4 1 4294967295
at 38 20 write 4 49
at 38 35 read 4 49 4294967295
at 38 100 reset 15 1300 1
at 40 50 read 4 0 4294967295
at 40 60 read 100 0 4294967295
at 40 61 read 64 0 4294967295
at 40 100 write 4 0
at 41 150 write 4 16
at 41 165 read 4 16 4294967295
at 42 150 write 4 0
at 42 165 read 4 0 4294967295
skip 35 36
skip 38 39
skipslots 28 190 204
skipslots 30 190 204
veto 100 0 34
veto 101 0 34
veto 102 0 34
veto 103 0 34
veto 104 0 34
veto 105 0 34
veto 106 0 34
veto 107 0 34
veto 108 0 34
veto 109 0 34
veto 110 0 34
veto 111 0 34
veto 112 0 34
veto 113 0 34
veto 114 0 34
veto 115 0 34
veto 116 0 34
veto 117 0 34
veto 118 0 34
veto 119 0 34
veto 120 0 34
veto 121 0 34
veto 122 0 34
veto 123 0 34
veto 124 0 34
veto 125 0 34
veto 126 0 34
veto 127 0 34
veto 128 0 34
veto 129 0 34
veto 130 0 34
veto 131 0 34
veto 132 0 34
veto 133 0 34
veto 134 0 34
veto 135 0 34
veto 136 0 34
veto 137 0 34
veto 138 0 34
veto 139 0 34
veto 150 20 25
veto 200 6 11
veto 205 28 28
veto 205 30 30
veto 206 28 28
veto 206 30 30
veto 207 28 28
veto 207 30 30
veto 208 28 28
veto 208 30 30
veto 209 28 28
veto 209 30 30
veto 210 28 28
veto 210 30 30
veto 211 28 28
veto 211 30 30
veto 212 28 28
veto 212 30 30
veto 213 28 28
veto 213 30 30
veto 214 28 28
veto 214 30 30
veto 215 28 28
veto 215 30 30
veto 216 28 28
veto 216 30 30
veto 217 28 28
veto 217 30 30
veto 218 28 28
veto 218 30 30
veto 219 28 28
veto 219 30 30
veto 220 28 28
veto 220 30 30
veto 221 28 28
veto 221 30 30
veto 222 28 28
veto 222 30 30
veto 223 28 28
veto 223 30 30
veto 224 28 28
veto 224 30 30
veto 225 28 28
veto 225 30 30
veto 226 28 28
veto 226 30 30
veto 227 28 28
veto 227 30 30
veto 228 28 28
veto 228 30 30
veto 229 28 28
veto 229 30 30
veto 230 28 28
veto 230 30 30
veto 231 6 11
veto 231 28 28
veto 231 30 30
veto 232 28 28
veto 232 30 30
veto 233 28 28
veto 233 30 30
veto 234 28 28
veto 234 30 30
veto 235 28 28
veto 235 30 30
veto 236 28 28
veto 236 30 30
veto 237 28 28
veto 237 30 30
veto 238 28 28
veto 238 30 30
veto 239 28 28
veto 239 30 30
veto 240 28 28
veto 240 30 30
veto 241 28 28
veto 241 30 30
veto 242 28 28
veto 242 30 30
veto 243 28 28
veto 243 30 30
veto 244 28 28
veto 244 30 30
veto 245 28 28
veto 245 30 30
veto 246 28 28
veto 246 30 30
veto 247 28 28
veto 247 30 30
veto 248 28 28
veto 248 30 30
veto 249 28 28
veto 249 30 30
veto 250 28 28
veto 250 30 30
veto 251 28 28
veto 251 30 30
veto 252 28 28
veto 252 30 30
veto 253 28 28
veto 253 30 30
veto 254 28 28
veto 254 30 30
veto 255 28 28
veto 255 30 30
veto 256 28 28
veto 256 30 30
veto 257 28 28
veto 257 30 30
veto 258 28 28
veto 258 30 30
veto 259 28 28
veto 259 30 30
veto 260 28 28
veto 260 30 30
veto 261 28 28
veto 261 30 30
veto 262 7 12
veto 262 28 28
veto 262 30 30
veto 263 28 28
veto 263 30 30
veto 264 28 28
veto 264 30 30
veto 265 28 28
veto 265 30 30
veto 266 28 28
veto 266 30 30
veto 267 28 28
veto 267 30 30
veto 268 28 28
veto 268 30 30
veto 269 28 28
veto 269 30 30
veto 270 28 28
veto 270 30 30
veto 271 28 28
veto 271 30 30
veto 272 28 28
veto 272 30 30
veto 273 28 28
veto 273 30 30
veto 274 28 28
veto 274 30 30
veto 275 28 28
veto 275 30 30
veto 276 28 28
veto 276 30 30
veto 277 28 28
veto 277 30 30
veto 278 28 28
veto 278 30 30
veto 279 28 28
veto 279 30 30
veto 280 2 7
veto 280 28 28
veto 280 30 30
veto 281 28 28
veto 281 30 30
veto 282 28 28
veto 282 30 30
veto 283 28 28
veto 283 30 30
veto 284 28 28
veto 284 30 30
veto 285 28 28
veto 285 30 30
veto 286 28 28
veto 286 30 30
veto 287 28 28
veto 287 30 30
veto 288 28 28
veto 288 30 30
veto 289 28 28
veto 289 30 30
veto 290 28 28
veto 290 30 30
veto 291 28 28
veto 291 30 30
veto 292 28 28
veto 292 30 30
veto 293 7 12
veto 293 28 28
veto 293 30 30
veto 294 28 28
veto 294 30 30
veto 295 28 28
veto 295 30 30
veto 296 28 28
veto 296 30 30
veto 297 28 28
veto 297 30 30
veto 298 28 28
veto 298 30 30
veto 299 28 28
veto 299 30 30
veto 300 9 14
veto 300 28 28
veto 300 30 30
veto 301 28 28
veto 301 30 30
veto 302 28 28
veto 302 30 30
veto 303 28 28
veto 303 30 30
veto 304 28 28
veto 304 30 30
veto 305 28 28
veto 305 30 30
veto 306 28 28
veto 306 30 30
veto 307 28 28
veto 307 30 30
veto 308 28 28
veto 308 30 30
veto 309 28 28
veto 309 30 30
veto 310 16 21
veto 310 28 28
veto 310 30 30
veto 311 28 28
veto 311 30 30
veto 312 28 28
veto 312 30 30
veto 313 28 28
veto 313 30 30
veto 314 28 28
veto 314 30 30
veto 315 28 28
veto 315 30 30
veto 316 28 28
veto 316 30 30
veto 317 28 28
veto 317 30 30
veto 318 28 28
veto 318 30 30
veto 319 28 28
veto 319 30 30
veto 320 28 28
veto 320 30 30
veto 321 28 28
veto 321 30 30
veto 322 28 28
veto 322 30 30
veto 323 28 28
veto 323 30 30
veto 324 28 28
veto 324 30 30
veto 325 28 28
veto 325 30 30
veto 326 28 28
veto 326 30 30
veto 327 28 28
veto 327 30 30
veto 328 28 28
veto 328 30 30
veto 329 28 28
veto 329 30 30
late 205 28 28
late 205 30 30
late 206 28 28
late 206 30 30
late 207 28 28
late 207 30 30
late 208 28 28
late 208 30 30
late 209 28 28
late 209 30 30
late 210 28 28
late 210 30 30
late 211 28 28
late 211 30 30
late 212 28 28
late 212 30 30
late 213 28 28
late 213 30 30
late 214 28 28
late 214 30 30
late 215 28 28
late 215 30 30
late 216 28 28
late 216 30 30
late 217 28 28
late 217 30 30
late 218 28 28
late 218 30 30
late 219 28 28
late 219 30 30
late 220 28 28
late 220 30 30
late 221 28 28
late 221 30 30
late 222 28 28
late 222 30 30
late 223 28 28
late 223 30 30
late 224 28 28
late 224 30 30
late 225 28 28
late 225 30 30
late 226 28 28
late 226 30 30
late 227 28 28
late 227 30 30
late 228 28 28
late 228 30 30
late 229 28 28
late 229 30 30
late 230 28 28
late 230 30 30
late 231 28 28
late 231 30 30
late 232 28 28
late 232 30 30
late 233 28 28
late 233 30 30
late 234 28 28
late 234 30 30
late 235 28 28
late 235 30 30
late 236 28 28
late 236 30 30
late 237 28 28
late 237 30 30
late 238 28 28
late 238 30 30
late 239 28 28
late 239 30 30
late 240 28 28
late 240 30 30
late 241 28 28
late 241 30 30
late 242 28 28
late 242 30 30
late 243 28 28
late 243 30 30
late 244 28 28
late 244 30 30
late 245 28 28
late 245 30 30
late 246 28 28
late 246 30 30
late 247 28 28
late 247 30 30
late 248 28 28
late 248 30 30
late 249 28 28
late 249 30 30
late 250 28 28
late 250 30 30
late 251 28 28
late 251 30 30
late 252 28 28
late 252 30 30
late 253 28 28
late 253 30 30
late 254 28 28
late 254 30 30
late 255 28 28
late 255 30 30
late 256 28 28
late 256 30 30
late 257 28 28
late 257 30 30
late 258 28 28
late 258 30 30
late 259 28 28
late 259 30 30
late 260 28 28
late 260 30 30
late 261 28 28
late 261 30 30
late 262 28 28
late 262 30 30
late 263 28 28
late 263 30 30
late 264 28 28
late 264 30 30
late 265 28 28
late 265 30 30
late 266 28 28
late 266 30 30
late 267 28 28
late 267 30 30
late 268 28 28
late 268 30 30
late 269 28 28
late 269 30 30
late 270 28 28
late 270 30 30
late 271 28 28
late 271 30 30
late 272 28 28
late 272 30 30
late 273 28 28
late 273 30 30
late 274 28 28
late 274 30 30
late 275 28 28
late 275 30 30
late 276 28 28
late 276 30 30
late 277 28 28
late 277 30 30
late 278 28 28
late 278 30 30
late 279 28 28
late 279 30 30
late 280 28 28
late 280 30 30
late 281 28 28
late 281 30 30
late 282 28 28
late 282 30 30
late 283 28 28
late 283 30 30
late 284 28 28
late 284 30 30
late 285 28 28
late 285 30 30
late 286 28 28
late 286 30 30
late 287 28 28
late 287 30 30
late 288 28 28
late 288 30 30
late 289 28 28
late 289 30 30
late 290 28 28
late 290 30 30
late 291 28 28
late 291 30 30
late 292 28 28
late 292 30 30
late 293 28 28
late 293 30 30
late 294 28 28
late 294 30 30
late 295 28 28
late 295 30 30
late 296 28 28
late 296 30 30
late 297 28 28
late 297 30 30
late 298 28 28
late 298 30 30
late 299 28 28
late 299 30 30
late 300 28 28
late 300 30 30
late 301 28 28
late 301 30 30
late 302 28 28
late 302 30 30
late 303 28 28
late 303 30 30
late 304 28 28
late 304 30 30
late 305 28 28
late 305 30 30
late 306 28 28
late 306 30 30
late 307 28 28
late 307 30 30
late 308 28 28
late 308 30 30
late 309 28 28
late 309 30 30
late 310 28 28
late 310 30 30
late 311 28 28
late 311 30 30
late 312 28 28
late 312 30 30
late 313 28 28
late 313 30 30
late 314 28 28
late 314 30 30
late 315 28 28
late 315 30 30
late 316 28 28
late 316 30 30
late 317 28 28
late 317 30 30
late 318 28 28
late 318 30 30
late 319 28 28
late 319 30 30
late 320 28 28
late 320 30 30
late 321 28 28
late 321 30 30
late 322 28 28
late 322 30 30
late 323 28 28
late 323 30 30
late 324 28 28
late 324 30 30
late 325 28 28
late 325 30 30
late 326 28 28
late 326 30 30
late 327 28 28
late 327 30 30
late 328 28 28
late 328 30 30
late 329 28 28
late 329 30 30
expect 040 00000000 ffffffff
expect 044 00000000 ffffffff
expect 048 00000000 ffffffff
expect 04c 00000000 ffffffff
expect 008 00000000 0000007e
expect 060 00000000 0000007f
expect 064 00000000 ffffffff
